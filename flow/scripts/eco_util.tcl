# Corners and timing report of the ECO stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# Read the slow and fast corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt $corner_vts {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_256x32.lib
}
# Worst slack and total negative slack of a check at one corner, in ps
proc corner_slack {delay corner} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 1e30] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} { return [list none 0] }
  return [list [format %.1f $worst] [format %.1f $total]]
}

# Extract a routed database and record the slack at both corners
# The extraction runs in a session of its own, since it drops the router's patches
# from the database in memory.
proc extract_and_report {stage odb} {
  global run_dir flow_dir
  set spef $run_dir/$stage.spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -exit \
    $flow_dir/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set figures [open $run_dir/figures.txt a]
  set failing 0
  foreach {name delay corner} {setup_slow max slow hold_slow min slow hold_fast min fast} {
    lassign [corner_slack $delay $corner] wns tns
    if {$wns ne "none" && $wns < 0} { incr failing }
    foreach line [list "$stage ${name}_wns_ps $wns" "$stage ${name}_tns_ps $tns"] {
      puts "tpa: $line"
      puts $figures $line
    }
  }
  close $figures
  return $failing
}
