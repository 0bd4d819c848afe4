# ECO on the routed block
# Tie cells, port buffers and a timing repair on the extracted wires, legalized and
# routed globally. The next stage routes the block again in detail.

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
set run_dir $::env(RUN_DIR)
source $flow_dir/settings.tcl
source $flow_dir/scripts/util.tcl
set stage_start [clock seconds]

source $flow_dir/scripts/eco_util.tcl
set ::clock_tree_built 1
open_stage $run_dir/8_detail_route.odb
set block [ord::get_db_block]
set_thread_count 8

# Judge the routed block
# The detailed-route stage stops after the router's full passes; this stage makes
# its repairs on that route and lets the router go on to a clean route.
extract_and_report detail_route $run_dir/8_detail_route.odb
set drc_violations 0
if {[file exists $run_dir/reports/detail_route_drc.rpt]} {
  set report [open $run_dir/reports/detail_route_drc.rpt]
  set drc_violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
  close $report
}
puts "tpa: eco starts from $drc_violations routing violations"

# Record the placed cells
# Only new and resized cells may move, so every other cell is locked while the
# repairs are legalized.
set masters [dict create]
set locked [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set locked [$inst getName] 1
  }
}
foreach {layer adjustment} {M2 0.55 M3 0.45 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Give every constant input its own tie cell
# Synthesis leaves one tie cell a constant; one of them drove 702 gate inputs across
# the block with a 3 ns slew. A tie cell beside each input ends the long nets.
set tie_nets 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} { incr tie_nets }
}
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout $library/$cell/$port
}
set tie_cells 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} { incr tie_cells }
}
puts "tpa: eco tie cells $tie_nets -> $tie_cells"

# Buffer the inputs that meet logic directly
# Every input port other than the clock drives exactly one buffer, placed at the
# port, so that its load and slew are the buffer's alone.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name eq "clk"} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net [get_nets $name] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name port_buffer_$port_buffers
  incr port_buffers
}
puts "tpa: eco port buffers $port_buffers"

# Repair slew, setup and hold on the extracted wires
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12
set_case_analysis 0 [get_ports scan_en]

# Free the resized cells
# A locked cell that was sized up overlaps its neighbour, and only a free cell can
# be moved off it.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locked $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $locked [$inst getName]]} { $inst setPlacementStatus PLACED }
}
global_connect
check_placement -verbose

# Free the wires of every changed cell's nets
# Their old wires end at moved or missing pins, as do those of nets left with one
# pin, so they are removed before the route.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "tpa: eco changed $changed cells on [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $run_dir/reports/eco_congestion.rpt
set figures [open $run_dir/figures.txt a]
puts $figures "eco tie_cells $tie_cells"
puts $figures "eco port_buffers $port_buffers"
puts $figures "eco changed_cells $changed"
puts $figures "eco runtime_s [expr {[clock seconds] - $stage_start}]"
close $figures
write_db $run_dir/9_eco_placed.odb
