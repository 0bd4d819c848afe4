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
# The block's own latency from its clock pin to its latest register, which the top's
# registers must match beyond the pin. The hand-off views' clock tree paths carry
# derates and pin slews, so the balance takes the underated figure that each gives in
# its heading. An early view (block_views.tcl) is the bare model, whose scalar
# max_clock_tree_path is that figure.
proc block_insertion {clock} {
  set view [open $::env(BLOCK_LIB_SLOW_SETUP)]
  set liberty [read $view]
  close $view
  if {[regexp "Underated latest insertion delay at an ideal pin slew:\[^*\]*\[ ,:\]$clock (\[-0-9.\]+) ps" \
         $liberty -> value]} {
    return $value
  }
  set start [string first "pin(\"$clock\")" $liberty]
  set end [string first "pin(" $liberty [expr {$start + 1}]]
  set section [string range $liberty $start [expr {$end < 0 ? "end" : $end}]]
  if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} \
                        $section -> value]} {
    error "no insertion delay of $clock in $::env(BLOCK_LIB_SLOW_SETUP)"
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

# Delay of a cell's arc from A to Y at the slow corner, in ps
proc buffer_delay {inst_name} {
  return [expr {[pin_arrival $inst_name/Y] - [pin_arrival $inst_name/A]}]
}

# Balance the clocks on a routed top with parasitics read
# Each instance's earlier clock pin gets delay buffers ahead of its driver at the
# port, and each register tree ahead of its own driver, so that no routed wire
# changes but the short ones at the ports. The buffers are counted from the delay
# of the last one in clk's register chain, which drives a driver of the same size.
# Without a delay buffer in that chain, any other of the same master serves. The
# cells already placed are locked while the new ones are legalized.
proc balance_routed_clocks {} {
  global delay_buffer
  set block [ord::get_db_block]
  set chain_end [[lindex [register_roots clk] 0] getInst]
  set upstream [[[[$chain_end findITerm A] getNet] getFirstOutput] getInst]
  if {![string match clock_delay_* [$upstream getName]]} {
    set upstream NULL
    foreach inst [$block getInsts] {
      if {[string match clock_delay_* [$inst getName]] && [[$inst getMaster] getName] eq $delay_buffer} {
        set upstream $inst
        break
      }
    }
    if {$upstream eq "NULL"} {
      error "the top has no $delay_buffer delay buffer to measure a step from"
    }
  }
  set step [buffer_delay [$upstream getName]]
  puts [format "tpa_dual: a delay buffer adds %.1f ps" $step]

  # Count the buffers for each driver
  set plan {}
  set pin_targets {}
  foreach inst_name {u_channel0 u_channel1} {
    set clk_arrival [pin_arrival $inst_name/clk]
    set axi_arrival [pin_arrival $inst_name/axi_clk]
    puts [format "tpa_dual: routed %s clk %.1f ps, axi_clk %.1f ps" $inst_name $clk_arrival $axi_arrival]
    set skew [expr {$axi_arrival - $clk_arrival}]
    set count [expr {round(abs($skew) / $step)}]
    set late_pin [expr {$skew > 0 ? "axi_clk" : "clk"}]
    set early_pin [expr {$skew > 0 ? "clk" : "axi_clk"}]
    if {$count > 0} { lappend plan ${inst_name}_${early_pin}_driver $count }
    lappend pin_targets [expr {max($clk_arrival, $axi_arrival) + ($count * $step - abs($skew)) / 2}]
  }
  set pin_target [expr {([lindex $pin_targets 0] + [lindex $pin_targets 1]) / 2}]
  foreach clock {clk axi_clk} {
    set mean [mean_clock_arrival $clock slow]
    set wanted [expr {$pin_target + [block_insertion $clock]}]
    set count [expr {max(0, round(($wanted - $mean) / $step))}]
    puts [format "tpa_dual: routed %s register mean %.1f ps, wanted %.1f ps" $clock $mean $wanted]
    if {$count > 0} { lappend plan ${clock}_register_driver $count }
  }

  # Put the buffers in with everything else locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set added 0
  foreach {driver_name count} $plan {
    set driver [$block findInst $driver_name]
    set port [expr {[string match *axi_clk_* $driver_name] ? "axi_clk" : "clk"}]
    for {set index 0} {$index < $count} {incr index} {
      set input [$driver findITerm A]
      buffer_loads [$input getNet] [list $input] $delay_buffer clock_delay_route_[incr added] \
        {*}[port_inside $port]
    }
    puts "tpa_dual: $count delay buffers ahead of $driver_name"
  }
  if {$added > 0} { detailed_placement }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $added
}

# Take out a buffer that buffer_loads put in
proc unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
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
# buffer, so the arrivals end within half a buffer's delay of their targets. The
# instance pins take a smaller buffer for the last step, since the paths between
# clk and axi_clk inside an instance see the skew between its two pins whole. A
# buffer at a register root loads the port again, so the passes repeat until none
# is added.
proc balance_clocks {parasitics stage} {
  global delay_buffer fine_delay_buffer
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
  set fine_half_step 8.0
  set count 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set added $count
    foreach name $::instance_pins {
      lassign [split $name /] inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set box [$iterm getBBox]
      while {[set gap [expr {$pin_target - [pin_arrival $name]}]] > $fine_half_step} {
        if {[incr count] > 100} { error "clock balance needs over 100 delay buffers" }
        set inst [buffer_loads [$iterm getNet] [list $iterm] $delay_buffer clock_delay_${stage}_$count \
          [um [$box xCenter]] [um [$box yCenter]]]
        estimate_parasitics -$parasitics
        set large_error [expr {abs($pin_target - [pin_arrival $name])}]

        # Keep whichever buffer ends nearer the target, or none
        $inst swapMaster [[ord::get_db] findMaster $fine_delay_buffer]
        estimate_parasitics -$parasitics
        set small_error [expr {abs($pin_target - [pin_arrival $name])}]
        if {$small_error <= $large_error && $small_error < $gap} continue
        if {$large_error < $small_error && $large_error < $gap} {
          $inst swapMaster [[ord::get_db] findMaster $delay_buffer]
          estimate_parasitics -$parasitics
          continue
        }
        unbuffer $inst
        estimate_parasitics -$parasitics
        incr count -1
        break
      }
      puts [format "tpa_dual: pass %d %s at %.1f ps" $pass $name [pin_arrival $name]]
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

# Next larger master of a cell's drive family, or NULL
# A family is the name up to the drive strength, with the same threshold voltage
# (BUFx2_ASAP7_75t_L to BUFx3, BUFx4, ... BUFx24). Masters barred by set_dont_use
# are skipped, and the next is the one of least area above the present.
proc larger_master {master} {
  if {![regexp {^(.+x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family size fast suffix]} {
    return NULL
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set best NULL
  set best_area 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {+ \\+} $family]\[0-9\]+f?${suffix}\$" $name]} continue
      set cells [get_lib_cells -quiet */$name]
      if {[llength $cells] == 0 || [get_property [lindex $cells 0] dont_use]} continue
      set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$candidate_area <= $area} continue
      if {$best eq "NULL" || $candidate_area < $best_area} {
        set best $candidate
        set best_area $candidate_area
      }
    }
  }
  return $best
}

# Size up drivers against slew on the extracted route
# repair_design judges the nets that it repairs by its own estimate, and with only
# a SPEF read it falls back to wire-load models (EST-0027), so it left the long
# channel nets over the limit. Here every signal pin's slew comes from the
# parasitics that are read, and the driver of each net with a pin over the limit,
# less the margin, is sized up one step a round. A resized driver keeps its net's
# wires, so the extracted parasitics stay valid. Returns the resized instances;
# pins still over the margin are listed, and those over the limit itself fail the
# stage's later checks.
proc size_up_for_slew {limit_ps margin_pct} {
  set block [ord::get_db_block]
  set target [expr {$limit_ps * (1.0 - $margin_pct / 100.0)}]
  set resized [dict create]
  for {set round 1} {$round <= 8} {incr round} {
    set drivers [dict create]
    set stuck {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $pin_name] slew_max]
        if {$slew eq "" || $slew <= $target} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
          lappend stuck [format "%s %.1f ps (driven by a port or an instance)" $pin_name $slew]
          continue
        }
        dict set drivers [[$driver getInst] getName] [format "%s %.1f ps" $pin_name $slew]
      }
    }
    if {[dict size $drivers] == 0} break
    set sized 0
    dict for {name worst} $drivers {
      set inst [$block findInst $name]
      set larger [larger_master [$inst getMaster]]
      if {$larger eq "NULL"} {
        lappend stuck "$worst (driver $name is [[$inst getMaster] getName], the largest of its family)"
        continue
      }
      puts "tpa_dual: slew round $round: $worst, $name [[$inst getMaster] getName] to [$larger getName]"
      replace_cell [get_cells $name] [lindex [get_lib_cells */[$larger getName]] 0]
      dict set resized $name $inst
      incr sized
    }
    if {$sized == 0} break
  }
  foreach line $stuck { puts "tpa_dual: slew left over the margin: $line" }
  set ::slew_stuck_pins {}
  foreach line $stuck { lappend ::slew_stuck_pins [lindex $line 0] }
  return [dict values $resized]
}

# Split a long net whose largest driver still leaves its load over the slew limit
# A repeater goes halfway along the driver-to-load path, with the leg from the
# driver first, so that it stands in the channel that the driver stands in; the
# other turn is tried where that point falls on an instance. Returns the new
# repeaters. A pin that gets none is listed.
proc split_for_slew {pins buffer_cell} {
  set block [ord::get_db_block]
  set instance_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend instance_boxes [$inst getBBox] }
  }
  set core [$block getCoreArea]
  set added {}
  set done [dict create]
  foreach pin_name $pins {
    set load [get_pins $pin_name]
    set net [$block findNet [get_full_name [get_nets -of_objects $load]]]
    if {[dict exists $done [$net getName]]} continue
    dict set done [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      puts "tpa_dual: slew left over the margin: $pin_name (no driver to split from)"
      continue
    }
    lassign [$driver getAvgXY] -> dx dy
    set load_iterm [[$block findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
    lassign [$load_iterm getAvgXY] -> lx ly
    set half [expr {(abs($lx - $dx) + abs($ly - $dy)) / 2}]
    set location {}
    foreach order {vertical horizontal} {
      if {$order eq "vertical"} {
        set first [expr {abs($ly - $dy)}]
        set x [expr {$half <= $first ? $dx : $dx + ($lx > $dx ? 1 : -1) * ($half - $first)}]
        set y [expr {$half <= $first ? $dy + ($ly > $dy ? 1 : -1) * $half : $ly}]
      } else {
        set first [expr {abs($lx - $dx)}]
        set x [expr {$half <= $first ? $dx + ($lx > $dx ? 1 : -1) * $half : $lx}]
        set y [expr {$half <= $first ? $dy : $dy + ($ly > $dy ? 1 : -1) * ($half - $first)}]
      }
      set legal [expr {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]}]
      foreach box $instance_boxes {
        if {$x > [$box xMin] - 1000 && $x < [$box xMax] + 1000 && $y > [$box yMin] - 1000 && $y < [$box yMax] + 1000} {
          set legal 0
        }
      }
      if {$legal} {
        set location [list $x $y]
        break
      }
    }
    if {$location eq ""} {
      puts "tpa_dual: slew left over the margin: $pin_name (no free point halfway)"
      continue
    }
    set name slew_repeater_[expr {[llength $added] + 1}]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
      -buffer_name $name -net_name ${name}_net
    puts [format "tpa_dual: %s on %s at (%.1f, %.1f) um, for %s" $name [$net getName] \
      [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] $pin_name]
    # insert_buffer may add a number to the names that it is given
    set repeater NULL
    foreach inst [$block getInsts] {
      if {[string match ${name}* [$inst getName]] && [lsearch -exact $added $inst] < 0} { set repeater $inst }
    }
    if {$repeater eq "NULL"} { error "insert_buffer left no instance named $name" }
    lappend added $repeater
  }
  return $added
}

# Nets and buffers of the AXI bus of u_channel0
# Each AXI or interrupt pin of u_channel0 starts a chain of nets that runs through
# buffers to its register slice in the north margin. Returns a dict from each pin
# name to a list of the chain's nets and its buffers.
proc axi_chains {} {
  set chains [dict create]
  foreach iterm [[[ord::get_db_block] findInst u_channel0] getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {(![string match s_axi_* $pin_name] && $pin_name ne "irq") || [$iterm getNet] eq "NULL"} continue
    set nets {}
    set buffers {}
    set frontier [list [$iterm getNet]]
    while {[llength $frontier] > 0} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {$net in $nets} continue
      lappend nets $net
      foreach net_iterm [$net getITerms] {
        set inst [$net_iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]] || $inst in $buffers} continue
        lappend buffers $inst
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} { lappend frontier $other_net }
        }
      }
    }
    dict set chains $pin_name [list $nets $buffers]
  }
  return $chains
}

# Nets of those chains with pins on both sides of u_channel1
proc axi_crossing_nets {} {
  set north [[[ord::get_db_block] findInst u_channel1] getBBox]
  set crossing {}
  dict for {pin_name chain} [axi_chains] {
    foreach net [lindex $chain 0] {
      set north_side 0
      set south_side 0
      foreach iterm [$net getITerms] {
        set y [[$iterm getBBox] yCenter]
        if {$y >= [$north yMax]} { set north_side 1 }
        if {$y <= [$north yMin]} { set south_side 1 }
      }
      if {$north_side && $south_side} { lappend crossing $net }
    }
  }
  return $crossing
}

# Close the channels beside u_channel1 to vertical routes
# The global router prices an edge by its use plus its blocked tracks against the
# layer's full capacity, so an empty gcell over an instance, with 3 of 30 vertical
# tracks open, costs several times one in the side channels. Nets of the AXI bus near
# the west channel then go round u_channel1 instead of across it. Closing the
# channels leaves the reserved M7 tracks as the only way north for the nets routed
# after this.
# The closed strips run from the die's edge, since the router also uses the margin
# outside the core, to 2 um inside the instance, since a gcell across its edge keeps
# part of its tracks. M7 is closed there by close_side_edges.
proc close_side_channels {} {
  set block [ord::get_db_block]
  set north [[$block findInst u_channel1] getBBox]
  set die [$block getDieArea]
  set overlap [dbu 2.0]
  foreach {x0 x1} [list [$die xMin] [expr {[$north xMin] + $overlap}] [expr {[$north xMax] - $overlap}] [$die xMax]] {
    foreach layer {M3 M5 M7} {
      set_global_routing_region_adjustment [list [um $x0] [um [$north yMin]] [um $x1] [um [$north yMax]]] \
        -layer $layer -adjustment 1.0
    }
  }
}

# Keep M7 off the instances' side edges
# With M7 free the router took sample-port nets up to M7 over u_channel0 and down
# again at the pin, through the instance's obstructions (14 shorts in a trial).
# The side pins are reached from the margin on M4 to M6.
proc close_side_edges {} {
  set edge_strip 2.0
  foreach name {u_channel0 u_channel1} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    foreach {x0 x1} [list [um [$box xMin]] [expr {[um [$box xMin]] + $edge_strip}] \
                       [expr {[um [$box xMax]] - $edge_strip}] [um [$box xMax]]] {
      set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer M7 -adjustment 1.0
    }
  }
}
