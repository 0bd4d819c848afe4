# Global placement

source [file join [file dirname [info script]] open.tcl]
open_stage $run_dir/2_floorplan.odb
set block [ord::get_db_block]

# Measure the units
set unit_area [dict create]
set unit_insts [dict create]
foreach unit $unit_order {
  dict set unit_area $unit 0.0
  dict set unit_insts $unit {}
}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {![dict exists $unit_area $unit] || [$inst isFixed]} continue
  set master [$inst getMaster]
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [um [$master getWidth]] * [um [$master getHeight]]}]
  dict lappend unit_insts $unit $inst
}

# Find the free span between the buffer cluster and the stores
set site_width 0.054
set cluster_east 0.0
set band_east ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set cluster_east [expr {max($cluster_east, [um [$box xMax]] + $macro_halo)}] }
    fakeram7_256x32 {
      if {$band_east eq "" || [um [$box xMin]] < $band_east} { set band_east [um [$box xMin]] }
    }
  }
}
set band_east [snap_down [expr {$band_east - $band_store_gap}] $site_width]

# Mark the bands
# Bands run west from the stores in reverse order, each as wide as its unit needs at
# band_density. The first unit shares the rest of the core with the buffer cluster.
set core [$block getCoreArea]
set band_height [um [$core dy]]
set groups {}
foreach unit [lreverse [lrange $unit_order 1 end]] {
  set width [snap_up [expr {[dict get $unit_area $unit] / ($band_density * $band_height)}] $site_width]
  set band_west [expr {$band_east - $width}]
  if {$band_west < $cluster_east} {
    error "the band of $unit reaches past the buffer cluster"
  }
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [dbu $band_west] [$core yMin] [dbu $band_east] [$core yMax]
  set group [odb::dbGroup_create $region $unit]
  foreach inst [dict get $unit_insts $unit] {
    $group addInst $inst
  }
  lappend groups $group
  puts [format "tpa: %s band %.3f to %.3f um for %.1f um2 of cells" $unit $band_west $band_east [dict get $unit_area $unit]]
  set band_east $band_west
}

# Seed the placement
# The placer keeps a region's cells inside it and every other cell out, whatever the
# region's type, and new buffers join no group. So the bands only seed the placement,
# which stops early, and are removed before the timing-driven placement.
global_placement -density $place_density -pad_left 0 -pad_right 0 -overflow $band_seed_overflow
foreach group $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
if {[$block getRegions] ne "" || [$block getGroups] ne ""} {
  error "regions left after seeding"
}
puts "tpa: bands removed after seeding"

# Place timing-driven
global_placement -skip_initial_place -timing_driven -density $place_density -pad_left 0 -pad_right 0
global_connect

# Report the units' order
foreach unit $unit_order {
  set moment 0.0
  foreach inst [dict get $unit_insts $unit] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set moment [expr {$moment + $area * [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  }
  puts [format "tpa: %s centre at x %.1f um" $unit [expr {$moment / [dict get $unit_area $unit]}]]
}

# Stitch the scan chains by placement
source $flow_dir/scripts/scan_stitch.tcl

# Report placed timing
estimate_parasitics -placement
report_stage place
write_db $run_dir/3_place.odb
