# Global placement for CI

# Drop the timing-driven passes
# Each timing-driven pass of the placer repairs the whole netlist and reruns timing,
# which took most of CI's time. None of CI's checks depends on it, so CI runs the
# block's own placement script with -timing_driven taken out of every call.
rename global_placement global_placement_flow
proc global_placement {args} {
  set options [lsearch -all -inline -not -exact $args -timing_driven]
  puts "tpa: global_placement $options"
  global_placement_flow {*}$options
}

# Place with the flow's script
source [file join [file dirname [info script]] place.tcl]
