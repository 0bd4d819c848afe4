# Stand-alone constraints of one mode

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set design $::env(DESIGN)
set mode $::env(MODE)
set out_file $::env(SDC_OUT)

# Read one corner, with the block's views at the top
# The hand-off resolves the port budgets at SS, sign-off's main corner.
set process [dict get {slow SS fast FF} [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
foreach vt $corner_vts {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
if {$design eq "tpa_dual"} {
  read_liberty -max $::env(BLOCK_LIB_SETUP)
  read_liberty -min $::env(BLOCK_LIB_HOLD)
}

# Read the final database and the mode's constraints with the tree built
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/${design}_$mode.sdc

# Read the parasitics again
# The port loads that the SDC sets after the first read_spef are timed only once the
# parasitics of their nets are read again.
read_spef $::env(SPEF)

# Name each budget's reference register
foreach clock {clk axi_clk} {
  foreach pin [array names ::clock_arrival::chosen $clock,*] {
    set name [lindex [split $pin ,] 1]
    set pin [get_pins $name]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    puts [format "handoff_sdc: %s %s %s budgets count from %s at %.1f ps, the registers' mean %.1f ps" \
      $design $mode $clock $name $arrival [mean_clock_arrival $clock]]
  }
}

# Write the constraints as the timer holds them
# Every budget then names its reference register, and the file reads without the
# sign-off installation's sdc.tcl.
file delete -force $out_file
write_sdc -no_timestamp -digits 4 $out_file.part
set source [open $out_file.part]
set text [read $source]
close $source
if {[regexp -line {^\s*source\s} $text] || [regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $text]} {
  error "handoff_sdc: $out_file.part still sources a file or resolves a budget on reading"
}

# Record the slacks that the check must find again
set figures_file [file rootname $out_file].figures
set figures [open $figures_file w]
foreach {check side} {setup max hold min} {
  puts $figures [format "%s wns %.4f" $check [worst_slack -$side]]
  puts $figures [format "%s tns %.4f" $check [total_negative_slack -$side]]
  foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $figures [format "%s endpoint %s %.4f" $check [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
close $figures
file rename -force $out_file.part $out_file
puts "handoff_sdc: wrote $out_file and $figures_file"
