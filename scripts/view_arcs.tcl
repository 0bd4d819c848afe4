# Slack of the worst path through each net at an instance's edge, on the block's
# timing views or flat
# VIEW_ARCS_SIDE is views or flat; FLAT_* as for scripts/flat_timing.tcl;
# VIEW_ARCS_LIB is the block's Liberty view, VIEW_ARCS_TOP_SPEF the top's SPEF and
# VIEW_ARCS_BUDGETS the flat session's constraints for the views side;
# VIEW_ARCS_OUT is the file written.
set view_arcs_side $::env(VIEW_ARCS_SIDE)
set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {$view_arcs_side eq "flat"} {
  source $project_dir/scripts/flat_timing.tcl
} else {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform_lib/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] { read_liberty $lib }
  }
  read_liberty $::env(VIEW_ARCS_LIB)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design tpa_dual
  read_spef $::env(VIEW_ARCS_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $project_dir/flow/constraints/tpa_dual_$mode.sdc
  read_spef $::env(VIEW_ARCS_TOP_SPEF)

  # Take the port budgets of the flat session
  # The flat session counts each budget from the top's own register nearest their
  # mean, where a session on the views can count the instances' clock pins among
  # the registers and might pick another. Its budget lines are set here again, so
  # that a port's paths are timed alike on both sides.
  set source [open $::env(VIEW_ARCS_BUDGETS)]
  set budgets 0
  foreach line [split [read $source] \n] {
    if {![regexp {^set_(input|output)_delay .*-reference_pin } $line]} continue
    eval $line
    incr budgets
  }
  close $source
  if {$budgets == 0} { error "view_arcs: no port budget in $::env(VIEW_ARCS_BUDGETS)" }
  puts "view_arcs: $budgets port budgets of the flat session set again"
}
# Slack of the worst path through a pin, as a path report gives it
# A pin's slack_min and slack_max properties leave the clock reconvergence credit out
# for some transitions: at the top's _3345_/A1 on the release's hold view the rising
# path's slack is 170.28 ps with a credit of 54.05 ps, and the pin's slack_min_rise is
# 116.24 ps, the same path without it. Whether a property carries the credit then
# changes with the views, so the comparison reads the path ends, which carry it.
proc path_slack {pin delay} {
  set worst INF
  foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# One leaf pin of the top on each net at an instance's edge: the top's driver of an
# input, the first top load of an output
set out [open $::env(VIEW_ARCS_OUT) w]
set count 0
foreach inst {u_channel0 u_channel1} {
  foreach net [get_nets -of_objects [get_cells $inst]] {
    set leaf ""
    set edge ""
    foreach pin [get_pins -of_objects $net] {
      set name [get_full_name $pin]
      if {[string match ${inst}/* $name]} { set edge [string range $name [string length $inst/] end] }
    }
    foreach pin [get_pins -of_objects $net] {
      set name [get_full_name $pin]
      if {[string match u_channel* $name]} continue
      if {[string first / $name] < 0} continue
      set leaf $pin
      if {[get_property $pin direction] eq "output"} break
    }
    if {$leaf eq ""} continue
    set smax [path_slack $leaf max]
    set smin [path_slack $leaf min]
    puts $out "$inst $edge [get_full_name $leaf] [get_property $leaf direction] $smax $smin"
    incr count
  }
}
close $out
puts "view_arcs: $view_arcs_side $::env(FLAT_MODE) $::env(FLAT_CORNER) $count nets written to $::env(VIEW_ARCS_OUT)"
