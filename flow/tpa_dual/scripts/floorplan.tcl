# Dual top floorplan

source [file join [file dirname [info script]] open.tcl]

# Read the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $corner_vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $::env(BLOCK_LEF)
read_verilog $::env(NETLIST)
link_design tpa_dual
read_sdc $project_dir/flow/constraints/tpa_dual_func.sdc
restrict_cells
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Find the instances
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tpa"} { lappend channels [$inst getName] }
}
if {[lsort $channels] ne {u_channel0 u_channel1}} {
  error "expected u_channel0 and u_channel1 of tpa, found [join $channels {, }]"
}
set master [[$block findInst u_channel0] getMaster]
set block_width [um [$master getWidth]]
set block_height [um [$master getHeight]]
puts [format "tpa_dual: tpa is %.3f x %.3f um" $block_width $block_height]

# Size the die
# u_channel0 sits south and u_channel1 north, both R0, with the channel between them.
set instance_x [snap_up $instance_margin $instance_grid_x]
set south_y [snap_up $instance_margin $row_height]
set north_y [snap_up [expr {$south_y + $block_height + $instance_channel}] $row_height]
set die_width [snap_up [expr {$instance_x + $block_width + $instance_margin}] $instance_grid_x]
set die_height [snap_up [expr {$north_y + $block_height + $instance_margin}] $row_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "tpa_dual: die %.3f x %.3f um" $die_width $die_height]

# Place the instances
foreach name {u_channel0 u_channel1} y [list $south_y $north_y] {
  place_macro -macro_name $name -location [list $instance_x $y] -orientation R0
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "tpa_dual: %s R0 at (%.3f, %.3f)" $name [um [$box xMin]] [um [$box yMin]]]
}

# Swap flops for scan flops
source $top_dir/scripts/scan_swap.tcl

# Cut the rows and insert taps
cut_rows -halo_width_x $instance_halo -halo_width_y $instance_halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $instance_halo \
  -halo_width_y $instance_halo

# Keep the top's routing off the instances
# The block routes M1 to M7 inside its outline, so the top may cross it only on the
# reserved M7 tracks. The M4 and M5 blockages stop short of the edges that carry the
# block's pins on that layer, so the router can reach them.
set tech [ord::get_db_tech]
set blocked 0
foreach name {u_channel0 u_channel1} {
  set box [[$block findInst $name] getBBox]
  set clearance [dbu $pin_clearance]
  foreach layer_name $block_layers {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch $layer_name {
      M4 { incr x0 $clearance; incr x1 -$clearance }
      M5 { incr y0 $clearance; incr y1 -$clearance }
    }
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    incr blocked
  }

  # Leave the reserved M7 tracks open and block the two tracks between them
  # Each of those tracks gets a blockage of its own, one nanometre narrower on each
  # side than a wire, so that any wire on it overlaps the blockage. A blockage
  # across both tracks would be wider than a wire and want 72 nm of space from the
  # wires on the reserved tracks beside it (the layer's spacing table), which the
  # track pitch does not leave. The narrow ones keep 33 nm, over the 32 nm spacing
  # of a minimum-width shape, so the routers count the reserved tracks free.
  set layer [$tech findLayer $reserved_layer]
  set grid [$block findTrackGrid $layer]
  set origin [lindex [$grid getGridX] 0]
  set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
  set half_width [expr {[$layer getWidth] / 2 - [dbu 0.001]}]
  set first [expr {$origin + int(ceil(double([$box xMin] - $origin) / $pitch)) * $pitch}]
  if {$first - [$box xMin] != $origin} {
    error "$name is not on the reserved M7 grid"
  }
  for {set x $first} {$x < [$box xMax]} {incr x [expr {$reserved_every * $pitch}]} {
    foreach track [list [expr {$x + $pitch}] [expr {$x + 2 * $pitch}]] {
      set x0 [expr {$track - $half_width}]
      set x1 [expr {min($track + $half_width, [$box xMax])}]
      if {$x0 >= $x1} continue
      odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
      incr blocked
    }
  }
}
puts "tpa_dual: $blocked routing blockages over the instances"

# Build the power grid
source $top_dir/scripts/pdn.tcl

# Write the bump feed points
source $top_dir/scripts/bumps.tcl

# Place the pins
source $top_dir/scripts/pins.tcl

# Save the floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set figures [open $run_dir/figures.txt a]
puts $figures [format "floorplan die_um %.3fx%.3f" $die_width $die_height]
foreach name {u_channel0 u_channel1} {
  set box [[$block findInst $name] getBBox]
  puts $figures [format "floorplan %s_um %.3f,%.3f" $name [um [$box xMin]] [um [$box yMin]]]
}
close $figures
report_stage floorplan
write_db $run_dir/2_floorplan.odb
