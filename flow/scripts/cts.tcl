# Clock tree

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
set run_dir $::env(RUN_DIR)
source $flow_dir/settings.tcl
source $flow_dir/scripts/util.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# Read the slow and fast corners
# Hold is repaired at both corners in one session. The SRAMs have a typical view
# only, and it serves both.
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
open_stage $run_dir/5_detail.odb
set block [ord::get_db_block]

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

# Print and record setup at the slow corner and hold at both
proc report_corners {stage} {
  global run_dir
  set figures [open $run_dir/figures.txt a]
  foreach {name delay corner} {setup_slow max slow hold_slow min slow hold_fast min fast} {
    lassign [corner_slack $delay $corner] wns tns
    foreach line [list "$stage ${name}_wns_ps $wns" "$stage ${name}_tns_ps $tns"] {
      puts "tpa: $line"
      puts $figures $line
    }
  }
  close $figures
}

# Take the SRAM clock pins off the net
# The tree builder gives macros a tree of their own, which clocks them well before
# the registers, so they are hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[[$iterm getNet] getName] ne "clk"} {
    error "[$inst getName] is clocked from [[$iterm getNet] getName], not clk"
  }
  lappend sram_pins $iterm
  $iterm disconnect
}
puts "tpa: [llength $sram_pins] SRAM clock pins taken off clk"

# List the registers that clk drives directly
set core_registers {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} { lappend core_registers $inst }
}

# Size the clock wires for M5
# The platform's clock wire is 51 ohm/um, far above M5's 19, so the trees are
# built for M5, where their trunks are routed.
set_wire_rc -clock -layer M5

# Buffer each clock gate's registers
# The tree builder gives every gate's net an H-tree of its own, a BUFx12 root and
# two or four BUFx12 branches with dummy loads even for nine registers, so three
# quarters of the tree's buffers and half its power sat below the gates. Each
# gate's registers are cut instead into strips of at most 24 along the longer
# side of their box, and each strip gets one BUFx6f at its centroid. Larger
# strips with larger buffers, and a buffer at the gate ahead of the strips, both
# left the latest groups as late or later. The tree builder is kept off these nets.
set gated_cluster 24
set gated_buffer BUFx6f_ASAP7_75t_L
set skip_nets {}
set gated_leaves 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  lappend skip_nets [string map {\\ ""} [$net getName]]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  if {[llength $sinks] == 0} {
    error "clock gate [$inst getName] drives no register"
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
  set strips [expr {([llength $sinks] + $gated_cluster - 1) / $gated_cluster}]
  set strip_size [expr {([llength $sinks] + $strips - 1) / $strips}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $sorted [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
    set pins [lmap member $members {
      set iterm [lindex $member 2]
      get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }]
    set buffer [insert_buffer -buffer_cell $gated_buffer -load_pins $pins -location [list [um $x] [um $y]] \
      -buffer_name gated_leaf_$gated_leaves -net_name gated_leaf_$gated_leaves]
    set leaf_net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
    $leaf_net setSigType CLOCK
    lappend skip_nets [string map {\\ ""} [$leaf_net getName]]
    incr gated_leaves
  }
}
set_cts_config -skip_nets $skip_nets
puts "tpa: $gated_leaves leaf buffers below the clock gates"

# Build the trees
# Dummy loads are left out. They balanced the H-trees' branch loads at the cost of
# about a tenth of the clock power, and the balance below reads the arrivals.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
report_clock_properties

# Hang each SRAM on the nearest leaf of the clk tree
set leaf_drivers [dict create]
foreach inst $core_registers {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set leaf_drivers $net [$iterm getInst] }
  }
}
foreach iterm $sram_pins {
  set pin_box [$iterm getBBox]
  set best ""
  foreach {net driver} $leaf_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "tpa: %s clock on %s, driver %.1f um away" \
    [[$iterm getInst] getName] [$best getName] [um $best_distance]]
}

# Late arrival of the rising clock edge at every register of a clock, in ps
# Both clocks rise at zero, so the arrival is the insertion delay. The slow corner
# gives the late arrival. The timer keeps arrivals at pins only after a full search,
# which the slack report starts.
proc register_arrivals {clock} {
  report_worst_slack -max -digits 1
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} continue
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins below a net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} { return $sinks }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend sinks {*}[tree_sinks [$output getNet]] }
      }
    } else {
      lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

# Balance the register groups
# The tree builder balances the clock gates against the register tree only coarsely:
# with the gates' strips buffered as above, the groups arrive 302 to 467 ps at SS
# against 337 ps for the free registers. A group is a clock gate's
# registers or a free leaf net's. Each pass moves the input of a late group's driver
# up one level of the tree, to the net ahead of the buffer that feeds it, and puts a
# buffer ahead of an early group's driver, until every group lies within half a step
# of the free registers' mean.
set ::clock_tree_built 1
estimate_parasitics -placement
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_gates $inst }
}
set gate_buffer BUFx2_ASAP7_75t_L
set gate_step 15.0
set pull_reach 40.0

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_arrival {iterm} {
  set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

# Find a register by the name of its clock pin, with or without escapes
set register_names [dict create]
foreach inst $core_registers {
  dict set register_names "[$inst getName]/CLK" $inst
  dict set register_names [string map {\\ ""} "[$inst getName]/CLK"] $inst
}
proc register_inst {pin_name} {
  global register_names
  if {[dict exists $register_names $pin_name]} { return [dict get $register_names $pin_name] }
  return ""
}

# Group the registers by clock gate, then by leaf net
proc register_groups {arrivals} {
  global block clock_gates
  set groups [dict create]
  foreach inst $clock_gates {
    set values {}
    foreach sink [tree_sinks [[output_iterm $inst] getNet]] {
      if {[dict exists $arrivals $sink]} {
        lappend values [dict get $arrivals $sink]
        dict unset arrivals $sink
      }
    }
    if {[llength $values] > 0} { dict set groups [input_iterm $inst] [list gated $values] }
  }
  dict for {sink arrival} $arrivals {
    set inst [register_inst $sink]
    if {$inst eq ""} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [input_iterm [$driver getInst]]
    if {$pin eq ""} continue
    if {[dict exists $groups $pin]} {
      lassign [dict get $groups $pin] kind values
      dict set groups $pin [list free [lappend values $arrival]]
    } else {
      dict set groups $pin [list free [list $arrival]]
    }
  }
  return $groups
}

set arrivals [register_arrivals clk]
set free_values {}
dict for {pin entry} [register_groups $arrivals] {
  lassign $entry kind values
  if {$kind eq "free"} { lappend free_values {*}$values }
}
set target [mean $free_values]
set pulled 0
set delayed 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set groups [register_groups $arrivals]
  set all_values [dict values $arrivals]
  set means [lsort -real [lmap {pin entry} $groups {mean [lindex $entry 1]}]]
  puts [format "tpa: pass %d, target %.1f ps, %d groups %.1f to %.1f ps, registers %.1f to %.1f ps" \
    $pass $target [dict size $groups] [lindex $means 0] [lindex $means end] \
    [tcl::mathfunc::min {*}$all_values] [tcl::mathfunc::max {*}$all_values]]
  set changes 0
  # Delay the early groups first, then pull the late ones
  # A buffer put in on a net whose pins moved in the same pass stops the parasitics
  # estimate (EST-0104), so the moves come after every insertion of the pass.
  dict for {pin entry} $groups {
    set offset [expr {[mean [lindex $entry 1]] - $target}]
    set inst [$pin getInst]

    # Delay an early group's driver
    if {$offset < -$gate_step / 2} {
      set name "[$inst getName]/[[$pin getMTerm] getName]"
      insert_buffer -buffer_cell $gate_buffer -load_pins [get_pins [string map {\\ ""} $name]] \
        -location [lmap xy [$inst getLocation] {um $xy}] \
        -buffer_name group_delay_${pass}_$delayed -net_name group_delay_${pass}_$delayed
      incr delayed
      incr changes
    }
  }
  dict for {pin entry} $groups {
    set offset [expr {[mean [lindex $entry 1]] - $target}]
    set inst [$pin getInst]

    # Pull a late group's driver up the tree
    # The driver's input moves to the highest net up the tree whose arrival is no
    # more than the lateness earlier, among nets whose driver stands within reach,
    # since a long new wire can cost more than the buffers that it skips. Only a
    # driver that shares its net with others moves, so that no buffer is left
    # without a load: the parasitics estimate does not follow a deleted net.
    if {$offset > $gate_step / 2} {
      set net [$pin getNet]
      if {[llength [$net getITerms]] < 3} continue
      set pin_time [pin_arrival $pin]
      lassign [$inst getLocation] x y
      set best ""
      set level_net $net
      for {set level 0} {$level < 4} {incr level} {
        set feeder [$level_net getFirstOutput]
        if {$feeder eq "NULL" || ![string match BUF* [[[$feeder getInst] getMaster] getName]]} break
        set upper_pin [input_iterm [$feeder getInst]]
        if {$upper_pin eq "" || [$upper_pin getNet] eq "NULL"} break
        set upper_driver [[$upper_pin getNet] getFirstOutput]
        if {$upper_driver eq "NULL"} break
        set upper_time [pin_arrival $upper_pin]
        if {$upper_time eq "" || $pin_time - $upper_time > $offset + $gate_step / 2} break
        lassign [[$upper_driver getInst] getLocation] upper_x upper_y
        if {[um [expr {abs($x - $upper_x) + abs($y - $upper_y)}]] <= $pull_reach} {
          set best $upper_pin
        }
        set level_net [$upper_pin getNet]
      }
      if {$best eq ""} continue
      $pin disconnect
      $pin connect [$best getNet]

      incr pulled
      incr changes
    }
  }
  puts "tpa: pass $pass, $changes groups moved"
  if {$changes == 0} break
  estimate_parasitics -placement
  set arrivals [register_arrivals clk]
}
puts "tpa: $pulled group drivers moved up the tree, $delayed delay buffers ahead of groups"

# Balance the AXI tree against the core tree
# axi_clk reaches about 80 registers and clk over 7,000, so the AXI tree is far
# shorter and every crossing would miss hold by the difference. Buffers are chained
# at the AXI root until the mean insertion delays at the slow corner agree.
set core_latency [mean [dict values [register_arrivals clk]]]
set axi_latency [mean [dict values [register_arrivals axi_clk]]]
puts [format "tpa: mean insertion delay clk %.1f ps, axi_clk %.1f ps" $core_latency $axi_latency]
set delay_buffer BUFx4_ASAP7_75t_L
set root [[lindex [[$block findNet axi_clk] getITerms] 0] getInst]
set step 0.0
set chain 0
while {$core_latency - $axi_latency > $step / 2} {
  if {[incr chain] > 40} { error "the AXI tree is still short after 40 buffers" }
  insert_buffer -buffer_cell $delay_buffer -net axi_clk -location [lmap xy [$root getLocation] {um $xy}] \
    -buffer_name axi_clk_delay_$chain -net_name axi_clk_delay_$chain
  estimate_parasitics -placement
  set latency [mean [dict values [register_arrivals axi_clk]]]
  set step [expr {$latency - $axi_latency}]
  set axi_latency $latency
}
puts [format "tpa: %d buffers at the axi_clk root, mean insertion delay clk %.1f ps, axi_clk %.1f ps" \
  $chain $core_latency $axi_latency]

# Follow the tree in the port budgets
read_sdc $project_dir/flow/constraints/tpa_func.sdc

# End the scan chains near the clocks' mean arrivals
source $flow_dir/scripts/scan_ends.tcl
estimate_parasitics -placement
report_corners cts_built

# Repair setup
repair_timing -setup -repair_tns 100

# Repair hold at both corners
# scan_en is freed, so that the shift paths from each flop into the next one's scan
# input get hold buffers too. Hold does not depend on the period.
set hold_margin 12
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report the tree's timing
estimate_parasitics -placement
report_corners cts
report_stage cts
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
write_db $run_dir/6_cts.odb
