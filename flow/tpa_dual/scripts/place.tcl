# Dual top placement

source [file join [file dirname [info script]] open.tcl]
read_stage $run_dir/2_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# Group the port registers
# Each cell joins the group of the first port from which its inputs are reached,
# following the data forward from the top's input ports and the instances' outputs.
# Resets and enables are never followed backwards, so they join no two groups.
set groups {
  ch0_samples {ch0_smp_*}
  ch1_samples {ch1_smp_*}
  ch0_coef {ch0_coef_* u_channel0/coef_*}
  ch1_coef {ch1_coef_* u_channel1/coef_*}
  axi {ch?_s_axi_* ch?_irq u_channel?/s_axi_* u_channel?/irq}
}
proc group_of {name} {
  global groups
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $group }
    }
  }
  return ""
}
set frontier {}
foreach bterm [$block getBTerms] {
  set group [group_of [$bterm getName]]
  if {$group ne "" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
    lappend frontier [list [$bterm getNet] $group]
  }
}
foreach name {u_channel0 u_channel1} {
  foreach iterm [[$block findInst $name] getITerms] {
    set group [group_of $name/[[$iterm getMTerm] getName]]
    if {$group ne "" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [list [$iterm getNet] $group]
    }
  }
}
set member [dict create]
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net group
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $member $inst]} continue
      dict set member $inst $group
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] $group]
        }
      }
    }
  }
  set frontier $next
}

# Mark each group's area
# Sample registers stand in the west margin beside their instance, coefficient slices
# in the east margin, and the AXI slices of both channels along the north edge, from
# where the bus of u_channel0 crosses u_channel1 on the reserved M7 tracks.
# Side groups reach group_reach beyond the first and last of their ports.
proc port_span {patterns} {
  global group_reach
  set low ""
  set high ""
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {![string match $pattern [$bterm getName]]} continue
      set y [[lindex [$bterm getBPins] 0] getBBox]
      set y [$y yCenter]
      if {$low eq "" || $y < $low} { set low $y }
      if {$high eq "" || $y > $high} { set high $y }
    }
  }
  return [list [expr {$low - [dbu $group_reach]}] [expr {$high + [dbu $group_reach]}]]
}
set halo [dbu $instance_halo]
set west [list [$core xMin] [expr {[[[$block findInst u_channel0] getBBox] xMin] - $halo}]]
set east [list [expr {[[[$block findInst u_channel0] getBBox] xMax] + $halo}] [$core xMax]]
set north_edge [expr {[[[$block findInst u_channel1] getBBox] yMax] + $halo}]
set areas [dict create axi [list [$core xMin] $north_edge [$core xMax] [$core yMax]]]
foreach {group side} {ch0_samples west ch1_samples west ch0_coef east ch1_coef east} {
  lassign [port_span [dict get $groups $group]] low high
  lassign [set $side] x0 x1
  dict set areas $group [list $x0 $low $x1 $high]
}
set db_groups {}
foreach {group patterns} $groups {
  set region [odb::dbRegion_create $block $group]
  odb::dbBox_create $region {*}[dict get $areas $group]
  set db_group [odb::dbGroup_create $region $group]
  set count 0
  dict for {inst name} $member {
    if {$name eq $group} {
      $db_group addInst $inst
      incr count
    }
  }
  lappend db_groups $db_group
  puts "tpa_dual: $group holds $count cells"
}

# Clock the top's registers as the tree will
# Until the tree is built, the top's registers get the block's insertion delay as
# ideal latency, since the block's views count that delay into every arc.
foreach clock {clk axi_clk} {
  set latency [block_insertion $clock]
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
    if {![string match u_channel* [get_full_name $pin]]} { lappend sinks $pin }
  }
  set_clock_latency $latency $sinks
  puts [format "tpa_dual: %s registers ideally %.1f ps late" $clock $latency]
}

# Place
global_placement -timing_driven -density $place_density -pad_left 0 -pad_right 0

# Free the groups
# New buffers join no group, so the regions go once the port registers are placed.
foreach db_group $db_groups {
  set region [$db_group getRegion]
  odb::dbGroup_destroy $db_group
  odb::dbRegion_destroy $region
}

# Stitch the top's scan chains
source $top_dir/scripts/scan_stitch.tcl

# Buffer the ports
# Test controls are held by case analysis, which buffer_ports skips.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port -location [list [um [$box xCenter]] [um [$box yCenter]]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Repair slew, capacitance and fanout, then setup
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -setup -repair_tns 100

# Keep the repeaters of the AXI bus of u_channel0 off u_channel1's side channels
# repair_design splits the bus's long wires over u_channel1, where there is no row.
# Legalizing moves most of those repeaters down into the channel between the
# instances, but those near the west end went into the west channel beside
# u_channel1, which takes their nets round it. Every such repeater is put in the
# channel's top row above its pin first, so that the wire between it and the north
# margin crosses u_channel1 on the reserved M7 tracks.
set north [[$block findInst u_channel1] getBBox]
set channel_y [expr {[$north yMin] - $halo - [dbu $row_height]}]
dict for {pin_name chain} [axi_chains] {
  set pin_x [[[[$block findInst u_channel0] findITerm $pin_name] getBBox] xCenter]
  foreach inst [lindex $chain 1] {
    lassign [$inst getLocation] x y
    if {$y + [[$inst getMaster] getHeight] <= [$north yMin] || $y >= [$north yMax]} continue
    $inst setLocation $pin_x $channel_y
    puts [format "tpa_dual: %s moved from (%.1f, %.1f) to the channel above u_channel0/%s" \
      [$inst getName] [um $x] [um $y] $pin_name]
  }
}

# Legalize
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
report_stage place
write_db $run_dir/3_place.odb
