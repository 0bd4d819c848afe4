# AXI routes of u_channel0

set top_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_dir [file dirname $top_dir]
source $top_dir/settings.tcl
source $flow_dir/scripts/util.tcl
set run_dir $::env(RUN_DIR)
set odb $run_dir/6_detail_route.odb
if {[info exists ::env(AXI_ROUTES_ODB)]} { set odb $::env(AXI_ROUTES_ODB) }
set report_file $run_dir/reports/axi_routes.txt
if {[info exists ::env(AXI_ROUTES_REPORT)]} { set report_file $::env(AXI_ROUTES_REPORT) }
# The routed wires are judged, or with AXI_ROUTES_SOURCE=guides the global route's
# guides, which tells at the global-route stage where the detailed router will go.
set source wires
if {[info exists ::env(AXI_ROUTES_SOURCE)]} { set source $::env(AXI_ROUTES_SOURCE) }
if {$source ni {wires guides}} { error "AXI_ROUTES_SOURCE is $source, not wires or guides" }

# Read the database
if {![file exists $odb]} { error "no database $odb" }
puts "check_axi_routes: reading $odb ($source)"
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach name {u_channel0 u_channel1} {
  if {[$block findInst $name] eq "NULL"} { error "$odb has no instance $name" }
}
set south [$block findInst u_channel0]
set north [[$block findInst u_channel1] getBBox]
set north_x0 [$north xMin]
set north_y0 [$north yMin]
set north_x1 [$north xMax]
set north_y1 [$north yMax]

# Find the reserved tracks over u_channel1
# As in the floorplan, the first M7 track inside the instance is reserved, and every
# third track after it.
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} { error "$odb has no $reserved_layer track grid" }
set track_origin [lindex [$grid getGridX] 0]
set track_pitch [expr {[lindex [$grid getGridX] 1] - $track_origin}]
set first_reserved [expr {$track_origin + int(ceil(double($north_x0 - $track_origin) / $track_pitch)) * $track_pitch}]
set reserved_pitch [expr {$reserved_every * $track_pitch}]
proc on_reserved_track {x} {
  global first_reserved reserved_pitch north_x0 north_x1
  return [expr {$x >= $north_x0 && $x <= $north_x1 && ($x - $first_reserved) % $reserved_pitch == 0}]
}
puts [format "check_axi_routes: u_channel1 at (%.3f, %.3f) to (%.3f, %.3f) um, reserved %s tracks from x %.3f every %.3f um" \
  [um $north_x0] [um $north_y0] [um $north_x1] [um $north_y1] $reserved_layer [um $first_reserved] [um $reserved_pitch]]

# Collect the bus
# Each AXI or interrupt pin of u_channel0 starts a chain of nets that runs through
# buffers to the register slices. The nets of every chain are judged.
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}
set bus [dict create]
set chain_cells [dict create]
foreach iterm [$south getITerms] {
  set pin_name [[$iterm getMTerm] getName]
  if {![string match s_axi_* $pin_name] && $pin_name ne "irq"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach chain_net $frontier {
      if {[dict exists $bus [$chain_net getName]]} continue
      dict set bus [$chain_net getName] [list $chain_net $pin_name]
      foreach chain_iterm [$chain_net getITerms] {
        set inst [$chain_iterm getInst]
        if {![is_buffer $inst]} continue
        dict set chain_cells $pin_name [$inst getName] $inst
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || $other_net eq $chain_net || [$other_net getSigType] ne "SIGNAL"} continue
          lappend next $other_net
        }
      }
    }
    set frontier $next
  }
}
if {[dict size $bus] == 0} { error "found no net on the AXI or interrupt pins of u_channel0" }
puts "check_axi_routes: [dict size $bus] nets on the AXI and interrupt pins of u_channel0 and their buffers"

# Shapes of a net
# Each shape is {layer x0 y0 x1 y1} in database units, a via being a point on its
# lower layer with the upper layer named after it.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer_name ""
  set x ""
  set y ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer_name [[$decoder getLayer] getName]
      set x ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
      lassign $point new_x new_y
      if {$x ne "" && ($new_x != $x || $new_y != $y)} {
        lappend shapes [list $layer_name [expr {min($x, $new_x)}] [expr {min($y, $new_y)}] \
                          [expr {max($x, $new_x)}] [expr {max($y, $new_y)}]]
      }
      set x $new_x
      set y $new_y
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend shapes [list "$bottom-$top" $x $y $x $y]
      set layer_name [expr {$layer_name eq $bottom ? $top : $bottom}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend shapes [list $layer_name $x $y $x $y]
    } elseif {$opcode ni [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
      error "[$net getName]: unknown wire opcode $opcode"
    }
  }
  return $shapes
}

# Guides run from gcell centre to gcell centre, so each guide box is cut back by half
# a gcell at both ends of its long side.
proc guide_shapes {net} {
  set shapes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer_name [[$guide getLayer] getName]
    set half [expr {min([$box dx], [$box dy]) / 2}]
    if {[$box dx] > [$box dy]} {
      lappend shapes [list $layer_name [expr {[$box xMin] + $half}] [$box yCenter] [expr {[$box xMax] - $half}] [$box yCenter]]
    } else {
      lappend shapes [list $layer_name [$box xCenter] [expr {[$box yMin] + $half}] [$box xCenter] [expr {[$box yMax] - $half}]]
    }
  }
  return $shapes
}

# Judge each net
# A guide covers whole gcells, so guides in the gcells across the instance's edge
# are not counted as over it, and a guide across the instance may end a gcell short.
set margin 0
if {$source eq "guides"} {
  set gcell_x [[$block getGCellGrid] getGridX]
  set margin [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
}
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set rows {}
set crossing 0
set round 0
set off_track 0
set unrouted 0
set total_wire 0.0
set longest 0.0
set longest_net ""
dict for {name entry} $bus {
  lassign $entry net pin_name
  set shapes [expr {$source eq "wires" ? [wire_shapes $net] : [guide_shapes $net]}]
  if {[llength $shapes] == 0} {
    incr unrouted
    lappend rows [format "%-28s %-20s unrouted" $name $pin_name]
    continue
  }

  # Pins north and south of u_channel1
  set north_pins 0
  set south_pins 0
  set pin_xs {}
  set pin_ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_xs [$box xCenter]
    lappend pin_ys [$box yCenter]
    if {[$box yCenter] >= $north_y1} { incr north_pins }
    if {[$box yCenter] <= $north_y0} { incr south_pins }
  }
  set manhattan [um [expr {[tcl::mathfunc::max {*}$pin_xs] - [tcl::mathfunc::min {*}$pin_xs] + \
                           [tcl::mathfunc::max {*}$pin_ys] - [tcl::mathfunc::min {*}$pin_ys]}]]

  # Lengths by layer, and what lies over u_channel1
  set length [dict create]
  foreach layer_name $layers { dict set length $layer_name 0.0 }
  set spans [dict create]
  set intrusions 0
  foreach shape $shapes {
    lassign $shape layer_name x0 y0 x1 y1
    if {[dict exists $length $layer_name]} {
      dict set length $layer_name [expr {[dict get $length $layer_name] + [um [expr {$x1 - $x0 + $y1 - $y0}]]}]
    }
    set inside [expr {$x1 > $north_x0 + $margin && $x0 < $north_x1 - $margin && \
                        $y1 > $north_y0 + $margin && $y0 < $north_y1 - $margin}]
    if {!$inside} continue
    if {$layer_name eq $reserved_layer && $x0 == $x1 && ($source eq "guides" || [on_reserved_track $x0])} {
      dict lappend spans $x0 [list [expr {max($y0, $north_y0)}] [expr {min($y1, $north_y1)}]]
    } else {
      incr intrusions
    }
  }

  # Find a reserved track that carries the net across the whole instance
  set over 0.0
  set across 0
  dict for {x intervals} $spans {
    set reach [expr {$north_y0 + $margin}]
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval low high
      set over [expr {$over + [um [expr {$high - $low}]]}]
      if {$low <= $reach} { set reach [expr {max($reach, $high)}] }
    }
    if {$reach >= $north_y1 - $margin} { set across 1 }
  }
  set wire [tcl::mathfunc::double [::tcl::mathop::+ {*}[dict values $length]]]
  set total_wire [expr {$total_wire + $wire}]
  if {$wire > $longest} {
    set longest $wire
    set longest_net $name
  }
  set needs_crossing [expr {$north_pins > 0 && $south_pins > 0}]
  if {$intrusions > 0} {
    set status off_track
    incr off_track
  } elseif {$needs_crossing && $across} {
    set status crossing
    incr crossing
  } elseif {$needs_crossing} {
    set status round
    incr round
  } else {
    set status local
  }
  set detour [expr {$manhattan > 0 ? $wire / $manhattan : 0.0}]
  set row [format "%-28s %-20s %8.1f" $name $pin_name $wire]
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    append row [format " %6.1f" [dict get $length $layer_name]]
  }
  append row [format " %7.1f %8.1f %6.2f %s" $over $manhattan $detour $status]
  lappend rows $row
}

# Every chain must cross in one net
# Its slices stand north of u_channel1, so a chain in which no net has pins on both
# sides of the instance goes round it through a buffer in a side channel.
set pins [dict create]
dict for {name entry} $bus { dict set pins [lindex $entry 1] 1 }
set stranded {}
foreach pin_name [dict keys $pins] {
  set crosses 0
  dict for {name entry} $bus {
    lassign $entry net chain_pin
    if {$chain_pin ne $pin_name} continue
    set north_side 0
    set south_side 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getBBox] yCenter] >= $north_y1} { set north_side 1 }
      if {[[$iterm getBBox] yCenter] <= $north_y0} { set south_side 1 }
    }
    if {$north_side && $south_side} { set crosses 1 }
  }
  if {$crosses} continue
  set beside {}
  if {[dict exists $chain_cells $pin_name]} {
    dict for {inst_name inst} [dict get $chain_cells $pin_name] {
      lassign [$inst getLocation] x y
      if {$y > $north_y0 && $y < $north_y1} {
        lappend beside [format "%s at (%.1f, %.1f) um" $inst_name [um $x] [um $y]]
      }
    }
  }
  lappend stranded [list $pin_name [expr {[llength $beside] ? "goes round through [join $beside {, }]" : "has no net across u_channel1"}]]
}

# Write the report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "AXI and interrupt nets of u_channel0 in $odb ($source)"
puts $report "Lengths in um. M7 over is the length on reserved $reserved_layer tracks over u_channel1."
puts $report ""
puts $report [format "%-28s %-20s %8s %6s %6s %6s %6s %6s %6s %7s %8s %6s %s" \
  net pin length M2 M3 M4 M5 M6 M7 "M7 over" manhattan detour status]
foreach row [lsort $rows] { puts $report $row }
puts $report ""
set summary [list \
  "nets [dict size $bus]" "pins [dict size $pins]" "crossing $crossing" "round $round" "off_track $off_track" \
  "unrouted $unrouted" "chains_round_through_buffers [llength $stranded]" \
  [format "longest_um %.1f %s" $longest $longest_net] [format "total_wire_um %.1f" $total_wire]]
foreach line $summary {
  puts $report $line
  puts "check_axi_routes: $line"
}
close $report
puts "check_axi_routes: wrote $report_file"

# Fail on any net that leaves the reserved tracks or goes round
foreach row $rows {
  if {[regexp {(round|off_track|unrouted)$} $row]} { puts "check_axi_routes: FAIL $row" }
}
foreach entry $stranded { puts "check_axi_routes: FAIL u_channel0/[lindex $entry 0] [lindex $entry 1]" }
if {$crossing == 0 || $round > 0 || $off_track > 0 || $unrouted > 0 || [llength $stranded] > 0} {
  puts "check_axi_routes: FAIL"
  exit 1
}
puts "check_axi_routes: PASS, $crossing nets cross u_channel1 on the reserved $reserved_layer tracks"
