# ECO on the routed block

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
set failing [extract_and_report detail_route $run_dir/8_detail_route.odb]
set drc_violations 0
if {[file exists $run_dir/reports/detail_route_drc.rpt]} {
  set report [open $run_dir/reports/detail_route_drc.rpt]
  set drc_violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
  close $report
}
puts "tpa: eco starts from $drc_violations routing violations and $failing failing checks"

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
# Read the global route back
# On a routed block the repairs build a net's buffer tree along its global route.
# A new session holds no global route until it reads the guides saved in the
# database, so without this a rebuffered net has no route past its driver's gcell
# and the setup repair stops with RSZ-0074 ("found route to 1 pins").
if {![grt::have_routes]} {
  error "$run_dir/8_detail_route.odb holds no global route guides"
}
global_route -start_incremental

# Repair slew, setup and hold on the extracted wires
# A slew margin of 5% covers the difference between this extraction and
# sign-off's.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100
# Hold between the clocks as the top gives them
# At the top clk and axi_clk enter on separate ports, so their trees share no path,
# and the derates on the top's part and the pin skew that the top may leave come on
# top of this block's own crossing. Hold is repaired against 66 ps from clk to
# axi_clk and 48 ps back, derived in the specification, where the SDC holds 33 ps.
foreach {from to hold} {clk axi_clk 66 axi_clk clk 48} {
  set_clock_uncertainty -hold $hold -from [get_clocks $from] -to [get_clocks $to]
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12
set_case_analysis 0 [get_ports scan_en]

# Find the cells swapped to another threshold voltage
# The kit draws every threshold voltage of a cell alike, so such a cell keeps its
# place, its pins and their wires.
proc voltage_swap {old new} {
  set pattern {_ASAP7_75t_(L|SL|R)$}
  return [expr {[regsub $pattern $old ""] eq [regsub $pattern $new ""]}]
}

# Free the resized cells
# A locked cell that was sized up overlaps its neighbour, and only a free cell can
# be moved off it.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locked $name]} continue
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] eq $master} continue
  if {[voltage_swap [dict get $masters $name] $master]} {
    incr swapped
  } else {
    $inst setPlacementStatus PLACED
  }
}

# Keep a free site beside each new cell
# A new cell set flush against a locked one crowds the pins of both, and the
# router's markers there drew a pass over a worker whose edge cuts a scan flop's
# SE pin clear of its access points, which stops the router (DRT-1231).
set new_cells [lmap inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} continue
  set inst
}]
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [lmap inst $new_cells {get_cells [string map {\\ ""} [$inst getName]]}] -left 1 -right 1
}

# Keep the moving cells off the SRAMs' sides
# The SRAMs' obstruction covers M1 to M3 over the whole macro. A cell set against
# an SRAM's side, as the legalizer sets a hold buffer next to the SRAM pin that it
# serves, leaves the router M2 wires from its pins within spacing of that
# obstruction. While the repairs are legalized, a placement blockage that reaches
# sram_margin beyond each SRAM keeps the new and resized cells away; the locked
# cells stay where they are. The blockages are removed after legalization.
set sram_margin 1.0
set srams [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set sram_blockages {}
foreach inst $srams {
  set box [$inst getBBox]
  set margin [dbu $sram_margin]
  lappend sram_blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
detailed_placement
foreach blockage $sram_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {[dict exists $locked [$inst getName]]} { $inst setPlacementStatus PLACED }
}

# Count the new cells that stand within the margin of an SRAM
set near_sram 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} continue
  set box [$inst getBBox]
  foreach sram $srams {
    set sram_box [$sram getBBox]
    set margin [dbu $sram_margin]
    if {[$box xMax] > [$sram_box xMin] - $margin && [$box xMin] < [$sram_box xMax] + $margin &&
        [$box yMax] > [$sram_box yMin] - $margin && [$box yMin] < [$sram_box yMax] + $margin} {
      incr near_sram
      puts "tpa: eco cell [$inst getName] stands within $sram_margin um of [$sram getName]"
    }
  }
}
puts "tpa: eco $near_sram new cells within $sram_margin um of an SRAM"
global_connect
check_placement -verbose

# Free the wires of every changed cell's nets
# Their old wires end at moved or missing pins, as do those of nets left with one
# pin, so they are removed before the route. A cell swapped to another threshold
# voltage keeps its wires.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    set master [[$inst getMaster] getName]
    if {[dict get $masters $name] eq $master || [voltage_swap [dict get $masters $name] $master]} continue
  }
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
puts "tpa: eco changed $changed cells on [dict size $nets] nets and swapped $swapped to another threshold voltage"
global_route -end_incremental -congestion_report_file $run_dir/reports/eco_congestion.rpt

# Route the changed nets
# The router does not keep to the nets that the incremental global route marked.
# It assigns tracks to every net and passes over the whole block twice before it
# keeps to the tiles with violations. It runs to the end unless
# ECO_ROUTE_END_ITER stops it.
set drc_report $run_dir/reports/eco_drc.rpt
set routed_odb $run_dir/9_eco_routed.odb
file delete -force $routed_odb
if {[dict size $nets] == 0} {
  file copy -force $run_dir/reports/detail_route_drc.rpt $drc_report
  check_antennas -report_file $run_dir/reports/eco_antennas.txt
  write_db $routed_odb
}

# Route in a session of its own, and free a net that stops the router
# The router stops (DRT-1231) on a pin whose old wire ends in a worker that holds
# none of the pin's access points, as when the worker's edge cuts a scan flop's
# wide SE pin a few nanometres from its end. The wire of that pin's net is then
# removed as well, and the route is run again, at most three times.
set unrouted_odb $run_dir/9_eco_unrouted.odb
set route_log $run_dir/logs/eco_route.log
for {set attempt 1} {[dict size $nets] > 0} {incr attempt} {
  write_db $unrouted_odb
  set failed [catch {
    exec env ECO_ROUTE_IN=$unrouted_odb ECO_ROUTE_OUT=$routed_odb ECO_ROUTE_DRC=$drc_report \
      openroad -no_init -exit $flow_dir/scripts/eco_route.tcl |& tee $route_log >@ stdout
  }]
  if {!$failed && [file exists $routed_odb]} break
  set log [open $route_log]
  set text [read $log]
  close $log
  if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> pin_inst pin_name]} {
    error "the ECO route failed on attempt $attempt (see $route_log)"
  }
  set inst [$block findInst $pin_inst]
  if {$inst eq "NULL"} { error "the router named $pin_inst, which is not in the block" }
  set net [[$inst findITerm $pin_name] getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "the router stopped at $pin_inst/$pin_name, whose net [$net getName] has no wire left" }
  odb::dbWire_destroy $wire
  dict set nets [$net getName] $net
  puts "tpa: eco route attempt $attempt stopped at $pin_inst/$pin_name, net [$net getName] freed"
}
file delete -force $unrouted_odb
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
  close $report
}
set route_attempts [expr {[dict size $nets] > 0 ? $attempt : 0}]

# Route the violating nets again on the routed block
# The router can end with a violation that none of its later passes clears, such
# as the spacing between a new buffer's wire and the SRAM beside it. The nets that
# the report names are freed in the routed block and routed again, at most twice.
set cleanups 0
while {$violations > 0 && $cleanups < 2} {
  set report [open $drc_report]
  set free_list [lsort -unique [lmap item [regexp -all -inline {net:\S+} [read $report]] {string range $item 4 end}]]
  close $report
  if {[llength $free_list] == 0} break
  incr cleanups
  file rename -force $routed_odb $unrouted_odb
  exec env ECO_ROUTE_IN=$unrouted_odb ECO_ROUTE_OUT=$routed_odb ECO_ROUTE_DRC=$drc_report \
    ECO_ROUTE_FREE=[join $free_list \n] \
    openroad -no_init -exit $flow_dir/scripts/eco_route.tcl |& tee $run_dir/logs/eco_cleanup_$cleanups.log >@ stdout
  file delete -force $unrouted_odb
  set report [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
  close $report
  puts "tpa: eco cleanup $cleanups freed [llength $free_list] nets, $violations violations left"
}
file rename -force $routed_odb $run_dir/9_eco.odb
puts "tpa: eco violations $violations"

# Report the repaired block
set figures [open $run_dir/figures.txt a]
puts $figures "eco changed_cells $changed"
puts $figures "eco voltage_swaps $swapped"
puts $figures "eco cells_near_sram $near_sram"
puts $figures "eco violations $violations"
puts $figures "eco route_attempts $route_attempts"
puts $figures "eco cleanup_routes $cleanups"
close $figures
extract_and_report eco $run_dir/9_eco.odb
set figures [open $run_dir/figures.txt a]
puts $figures "eco runtime_s [expr {[clock seconds] - $stage_start}]"
close $figures
report_stage eco
