# Dual top clock trees

set stage_corners {slow fast}
source [file join [file dirname [info script]] open.tcl]
read_stage $run_dir/3_place.odb
set block [ord::get_db_block]

# Take the instances' clock pins off the nets
# The tree builder would give them a macro tree of its own. They are hung on the
# ports once the register trees are built.
foreach name $::instance_pins {
  lassign [split $name /] inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}

# Build the register trees
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets
report_clock_properties

# Hang each instance pin on its port through a driver of its own
# The driver stands at the port, and the long wire up to the pin is repeated.
foreach name $::instance_pins {
  lassign [split $name /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set port_box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  buffer_loads [$block findNet $pin_name] [list $iterm] $clock_buffer ${inst_name}_${pin_name}_driver \
    [um [$port_box xCenter]] [expr {[um [$port_box yCenter]] + 3.0}]
}
repair_clock_nets
set ::clock_tree_built 1
estimate_parasitics -placement

# Balance the instance pins and the top's registers
balance_clocks placement cts

# Follow the tree in the port budgets
read_sdc $project_dir/flow/constraints/tpa_dual_func.sdc
estimate_parasitics -placement
report_stage cts_built

# Repair setup, then hold at both corners
# scan_en is freed, so that the shift paths between the top's flops get hold
# buffers too.
repair_timing -setup -repair_tns 100
# Hold buffers at an instance's pins land inside its outline and legalizing moves
# them tens of um, so hold is repaired once more after the first legalization.
# The input ports' delays hang on a reference register 600 ps down the tree, and the
# derates on that path cost their hold about 60 ps, with no common path credited.
# The kit's hold buffers (HB*), barred for placement elsewhere, give that delay in a
# few cells, and the default buffer budget of a fifth of the cells is lifted.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*]
foreach round {1 2} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 100
  detailed_placement
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_en]

# Legalize
optimize_mirroring
global_connect
check_placement -verbose

# Report the trees' timing
estimate_parasitics -placement
report_stage cts
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
write_db $run_dir/4_cts.odb
