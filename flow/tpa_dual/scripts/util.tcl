# Shared procedures of the top's flow

# Open the database of an earlier stage with its constraints
proc read_stage {odb} {
  global platform_dir signal_layers clock_layers project_dir
  puts "tpa_dual: reading $odb"
  read_db $odb
  read_sdc $project_dir/flow/constraints/tpa_dual_func.sdc
  restrict_cells
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Worst slack and total negative slack of a check at one corner, in ps
proc corner_slack {delay corner} {
  global stage_corners
  set scene_args [expr {[llength $stage_corners] > 1 ? [list -scenes $corner] : {}}]
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay {*}$scene_args -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 1e30] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} { return [list none 0] }
  return [list [format %.1f $worst] [format %.1f $total]]
}

# Print and record a stage's slack, cells and run time
proc report_stage {stage} {
  global run_dir stage_start stage_corners
  set lines {}
  set checks [list setup_slow max slow hold_slow min slow]
  if {"fast" in $stage_corners} { lappend checks hold_fast min fast }
  foreach {name delay corner} $checks {
    lassign [corner_slack $delay $corner] wns tns
    lappend lines "$stage ${name}_wns_ps $wns" "$stage ${name}_tns_ps $tns"
  }
  set cells 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lappend lines "$stage cells $cells" "$stage cell_area_um2 [format %.1f $cell_area]"
  lappend lines "$stage runtime_s [expr {[clock seconds] - $stage_start}]"
  file mkdir $run_dir/reports
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 > $run_dir/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 > $run_dir/reports/${stage}_hold.txt
  set figures [open $run_dir/figures.txt a]
  foreach line $lines {
    puts "tpa_dual: $line"
    puts $figures $line
  }
  close $figures
}

# Insertion delay of the block behind one of its clock pins, in ps
# The slow view's clock tree path is the block's own latency from its clock pin to
# its registers, which the top's registers must match beyond the pin.
proc block_insertion {clock} {
  set view [open $::env(BLOCK_LIB_SLOW)]
  set liberty [read $view]
  close $view
  set start [string first "pin(\"$clock\")" $liberty]
  set end [string first "pin(" $liberty [expr {$start + 1}]]
  set section [string range $liberty $start [expr {$end < 0 ? "end" : $end}]]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} \
                        $section -> value]} {
    error "no max_clock_tree_path on $clock in $::env(BLOCK_LIB_SLOW)"
  }
  return $value
}

# Put a new buffer between a net and some of its loads
# insert_buffer crashes on a single load pin, so the buffer is made in the database.
# Its output net takes another name, since Verilog keeps one namespace for both.
proc buffer_loads {net loads master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A point 3 um inside the die from a port, where the port's own buffers stand
proc port_inside {port} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [um [$box xCenter]]
  set y [um [$box yCenter]]
  set step 3.0
  if {[$box xMin] <= [$die xMin]} { return [list [expr {$x + $step}] $y] }
  if {[$box xMax] >= [$die xMax]} { return [list [expr {$x - $step}] $y] }
  if {[$box yMin] <= [$die yMin]} { return [list $x [expr {$y + $step}]] }
  return [list $x [expr {$y - $step}]]
}

# Instance clock pins, each driven from its port by a buffer of its own
set instance_pins {u_channel0/clk u_channel1/clk u_channel0/axi_clk u_channel1/axi_clk}

# Late arrival of the rising clock edge at a pin at the slow corner, in ps
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# Loads at the root of a clock's register tree, past any delay buffers
# The walk stops at the tree's own driver, so that delay buffers go ahead of it.
proc register_roots {clock} {
  set net [[ord::get_db_block] findNet $clock]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match u_channel*_driver [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match clock_delay_* [$first getName]]} { return $loads }
    set net [[$first findITerm Y] getNet]
  }
}

# Balance the instance pins and the top's registers
# All four instance pins are brought to the latest of them, and each clock's
# registers to that arrival plus the block's insertion delay, so that the top's
# registers see the clock when the block's own do. Where a register tree is already
# later than that, the pins are brought to it instead. Each step adds one delay
# buffer, so the arrivals end within half a buffer's delay of their targets. A
# buffer at a register root loads the port again, so the passes repeat until none
# is added.
proc balance_clocks {parasitics stage} {
  global delay_buffer
  set block [ord::get_db_block]
  set insertion [dict create]
  foreach clock {clk axi_clk} {
    dict set insertion $clock [block_insertion $clock]
    puts [format "tpa_dual: tpa insertion delay on %s %.1f ps" $clock [dict get $insertion $clock]]
  }
  set arrivals {}
  foreach name $::instance_pins {
    lappend arrivals [pin_arrival $name]
  }
  set pin_target [tcl::mathfunc::max {*}$arrivals]
  foreach clock {clk axi_clk} {
    set pin_target [expr {max($pin_target, [mean_clock_arrival $clock slow] - [dict get $insertion $clock])}]
  }
  puts [format "tpa_dual: instance pins to %.1f ps" $pin_target]
  set half_step 10.0
  set count 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set added $count
    foreach name $::instance_pins {
      lassign [split $name /] inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set box [$iterm getBBox]
      while {[pin_arrival $name] < $pin_target - $half_step} {
        if {[incr count] > 100} { error "clock balance needs over 100 delay buffers" }
        buffer_loads [$iterm getNet] [list $iterm] $delay_buffer clock_delay_${stage}_$count \
          [um [$box xCenter]] [um [$box yCenter]]
        estimate_parasitics -$parasitics
      }
    }
    foreach clock {clk axi_clk} {
      set roots [register_roots $clock]
      if {$pass == 1} {
        puts "tpa_dual: $clock register tree starts at [join [lmap iterm $roots {[$iterm getInst] getName}] {, }]"
      }
      lassign [port_inside $clock] port_x port_y
      set wanted [expr {$pin_target + [dict get $insertion $clock]}]
      while {[mean_clock_arrival $clock slow] < $wanted - $half_step} {
        if {[incr count] > 100} { error "clock balance needs over 100 delay buffers" }
        buffer_loads [[lindex $roots 0] getNet] $roots $delay_buffer clock_delay_${stage}_$count \
          $port_x $port_y
        estimate_parasitics -$parasitics
      }
    }
    if {$count == $added} break
  }
  puts "tpa_dual: $stage balance added $count delay buffers"
  foreach name $::instance_pins {
    puts [format "tpa_dual: %s clock arrival %.1f ps" $name [pin_arrival $name]]
  }
  foreach clock {clk axi_clk} {
    puts [format "tpa_dual: %s register mean arrival %.1f ps, wanted %.1f ps" $clock \
      [mean_clock_arrival $clock slow] [expr {$pin_target + [dict get $insertion $clock]}]]
  }
}
