# Pin edges

# Spread the named ports evenly along one edge, on the layer's tracks
proc place_edge {names edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer_name [expr {$edge in {west east} ? "M4" : "M5"}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set first [lindex $tracks 0]
  set low [expr {int(ceil(([dbu $from] - $first) / double($pitch)))}]
  set high [expr {int(floor(([dbu $to] - $first) / double($pitch)))}]
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  if {$step < 2} {
    error "$count pins do not fit on the $edge edge between $from and $to um"
  }
  set length 0.192
  set width [um [$layer getWidth]]
  set index [expr {$low + ($high - $low - $step * ($count - 1)) / 2}]
  foreach name $names {
    set track [um [expr {$first + $index * $pitch}]]
    switch $edge {
      west  { set location [list [expr {$length / 2}] $track]; set size [list $length $width] }
      east  { set location [list [expr {[um [$die xMax]] - $length / 2}] $track]; set size [list $length $width] }
      south { set location [list $track [expr {$length / 2}]]; set size [list $width $length] }
      north { set location [list $track [expr {[um [$die yMax]] - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
    incr index $step
  }
  puts [format "tpa: %d pins on the %s edge from %.3f to %.3f um" $count $edge $from $to]
}

# Ports by name, buses in bit order
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Sample stream, west, in the corridor between the banks
set corridor_low [expr {$lower_bank_y + $bank_height + $macro_halo}]
set corridor_high [expr {$upper_bank_y - $macro_halo}]
place_edge [port_names smp_*] west $corridor_low $corridor_high

# Coefficient port, east, in the gap between the stores
set gap_low [expr {$lower_store_y + $store_height + $macro_halo}]
set gap_high [expr {$upper_store_y - $macro_halo}]
place_edge [port_names coef_*] east $gap_low $gap_high

# AXI and interrupt, north, over the buffer cluster and the lag array
set north_names [concat [port_names axi_*] [port_names irq] [port_names s_axi_*]]
place_edge $north_names north $core_x0 [expr {$core_x0 + 0.6 * $core_width}]

# Clock, resets and scan, south, around the middle
set south_names [concat [port_names scan_in*] [port_names rst_n] [port_names clk] \
  [port_names test_mode] [port_names scan_en] [port_names scan_out*]]
set centre [expr {$core_x0 + $core_width / 2}]
place_edge $south_names south [expr {$centre - 20}] [expr {$centre + 20}]

# Check that no port was missed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no edge"
  }
}
