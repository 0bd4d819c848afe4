# Floorplan

source [file join [file dirname [info script]] open.tcl]

# Read the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $corner_vts {
  set tag [string map {VT ""} $vt]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_verilog $::env(NETLIST)
link_design tpa
read_sdc $project_dir/flow/constraints/tpa_func.sdc
restrict_cells
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Measure the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "tpa: synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core
set site_width 0.054
set row_height 0.270
# The core is fixed in the settings. The netlist must fit it at about the
# starting utilization: a netlist that needs more than core_utilization_max
# stops the floorplan instead of moving the outline.
foreach {figure grid} [list $core_width $width_grid $core_height $row_height] {
  if {abs($figure / $grid - round($figure / $grid)) > 1e-6} {
    error "core figure $figure um is not a multiple of $grid um"
  }
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "tpa: netlist fills %.1f%% of the frozen core, planned %.1f%%, at most %.1f%%" \
  [expr {100 * $start_utilization}] [expr {100 * $core_utilization}] [expr {100 * $core_utilization_max}]]
if {$start_utilization > $core_utilization_max} {
  error [format "the netlist fills %.1f%% of the frozen core, above %.1f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $core_utilization_max}]]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "tpa: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $core_width $core_height $die_width $die_height [expr {$core_width / $core_height}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Swap flops for scan flops
source $flow_dir/scripts/scan_swap.tcl

# Find the SRAMs
set banks {}
set stores {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    if {![regexp {u_bank([0-3])/} [$inst getName] -> number]} {
      error "buffer SRAM [$inst getName] is not in a bank"
    }
    dict set banks $number $inst
  } elseif {$master eq "fakeram7_256x32"} {
    lappend stores $inst
  }
}
if {[dict size $banks] != 4 || [llength $stores] != 2} {
  error "expected four buffer banks and two stores, found [dict size $banks] and [llength $stores]"
}
set bank_width [um [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [um [[[dict get $banks 0] getMaster] getHeight]]
set store_width [um [[[lindex $stores 0] getMaster] getWidth]]
set store_height [um [[[lindex $stores 0] getMaster] getHeight]]
set middle [expr {$core_y0 + $core_height / 2}]
set lower_bank_y [snap_down [expr {$middle - $bank_corridor / 2 - $bank_height}] $row_height]
set upper_bank_y [snap_up [expr {$middle + $bank_corridor / 2}] $row_height]
if {$lower_bank_y < $core_y0 || $upper_bank_y + $bank_height > $core_y1} {
  error "the core is too short for two banks and the corridor"
}

# Place the buffer banks
# Banks 0 and 1 stand against the west edge, mirrored so that their pins face the
# channel. Banks 2 and 3 face them across the channel, whose rows start on the first
# site past the mirrored banks' edge and must still be 14 um wide for their taps.
set west_x $core_x0
set channel_x [snap_up [expr {[snap_up [expr {$west_x + $bank_width}] $site_width] + $bank_channel}] $site_width]
foreach {number x y orientation} [list \
  0 $west_x $lower_bank_y MY \
  1 $west_x $upper_bank_y MY \
  2 $channel_x $lower_bank_y R0 \
  3 $channel_x $upper_bank_y R0] {
  place_macro -macro_name [[dict get $banks $number] getName] -location [list $x $y] -orientation $orientation
}

# Place the stores
# Both stand against the east edge with their pins facing west, and the gap between
# them takes the coefficient port.
set store_x [expr {$core_x1 - $store_width}]
set lower_store_y [snap_down [expr {$middle - $store_gap / 2 - $store_height}] $row_height]
set upper_store_y [snap_up [expr {$middle + $store_gap / 2}] $row_height]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stores] y [list $lower_store_y $upper_store_y] {
  place_macro -macro_name [$inst getName] -location [list $store_x $y] -orientation R0
}
foreach inst [concat [dict values $banks] $stores] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "tpa: %s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# Cut the rows
# Rows stop 2 um short of each SRAM's north and south sides. The row cutter takes one
# halo for both east and west, so the rows east of banks 2 and 3, whose east side has
# no pins, are trimmed to start 2 um away by hand.
cut_rows -halo_width_x 0 -halo_width_y $macro_halo
foreach number {2 3} {
  set box [[dict get $banks $number] getBBox]
  set start [dbu [snap_up [expr {[um [$box xMax]] + $macro_halo}] $site_width]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] || [$row_box xMin] >= $start} continue
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {([$row_box xMax] - $start) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start [$row_box yMin] $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Insert taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 \
  -halo_width_y $macro_halo

# Build the power grid
source $flow_dir/scripts/pdn.tcl

# Reserve M7 tracks
# A routing obstruction covers every third M7 track over the whole block, starting
# with the first track from the origin, so the router leaves them to the top.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set origin [lindex [$grid getGridX] 0]
set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set x $origin} {$x < [$die xMax]} {incr x [expr {$reserved_every * $pitch}]} {
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "tpa: $reserved M7 tracks reserved, pitch [um [expr {$reserved_every * $pitch}]] um"

# Place the pins
source $flow_dir/scripts/pins.tcl

# Save the floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set figures [open $run_dir/figures.txt a]
puts $figures [format "floorplan core_um %.3fx%.3f" $core_width $core_height]
puts $figures [format "floorplan die_um %.3fx%.3f" $die_width $die_height]
puts $figures [format "floorplan aspect %.3f" [expr {$core_width / $core_height}]]
puts $figures [format "floorplan synth_cell_area_um2 %.1f" $cell_area]
puts $figures [format "floorplan synth_utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $figures
report_stage floorplan
write_db $run_dir/2_floorplan.odb
