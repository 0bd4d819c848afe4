# Shared procedures of the flow

# Snap a length in um to a grid, down or up
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Restrict the cell choice
# The kit's small and fractional drives crowd the pins, DFFHQx4 has no scan twin,
# and every register, clock gate and latch stays LVT. The AO221, AO222, OA222, OA33
# and AO32 gates hold four to six input pins within three M2 tracks, and the router
# left 16 to 60 violations per 100 of them after two passes.
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}
  set_dont_use {AO221x* AO222x* OA222x* OA33x* AO32x*}
  set_dont_use {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}
}

# Open the database of an earlier stage with its constraints
proc open_stage {odb} {
  global platform_dir signal_layers clock_layers project_dir
  puts "tpa: reading $odb"
  read_db $odb
  read_sdc $project_dir/flow/constraints/tpa_func.sdc
  restrict_cells
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Worst slack and total negative slack of one clock's endpoints, in ps
proc clock_slack {clock} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} { return [list none 0] }
  return [list [format %.1f $worst] [format %.1f $total]]
}

# Print and record the figures of a stage
proc report_stage {stage} {
  global run_dir stage_start
  set block [ord::get_db_block]
  set lines {}
  foreach clock {clk axi_clk} {
    lassign [clock_slack $clock] wns tns
    lappend lines "$stage ${clock}_wns_ps $wns"
    lappend lines "$stage ${clock}_tns_ps $tns"
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
  }
  lappend lines "$stage cells $cells"
  lappend lines "$stage slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
  lappend lines "$stage cell_area_um2 [format %.1f $cell_area]"
  lappend lines "$stage utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
  lappend lines "$stage runtime_s [expr {[clock seconds] - $stage_start}]"
  file mkdir $run_dir/reports
  foreach clock {clk axi_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 20 -endpoint_path_count 1 \
      -format end > $run_dir/reports/${stage}_${clock}_endpoints.txt
    report_checks -path_delay max -path_group $clock -group_path_count 3 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 1 > $run_dir/reports/${stage}_${clock}_paths.txt
  }
  set out [open $run_dir/figures.txt a]
  foreach line $lines {
    puts "tpa: $line"
    puts $out $line
  }
  close $out
}
