`verilator_config
// package constants used by other units only
lint_off -rule UNUSEDPARAM -file "*tpa_pkg.sv"
