# Dual top pins

# Each port is placed on its edge across from the instance pin that its register
# or buffer serves, so that the path between them runs straight. Ports that would
# share a track are pushed along the edge, two tracks apart.
set die [$block getDieArea]
set edge_ports [dict create west {} east {} north {} south {}]

# Instance pin that a top port faces
proc partner_pin {port} {
  if {[regexp {^ch([01])_(.*)$} $port -> channel name]} {
    return "u_channel$channel/$name"
  }
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $port -> direction chain]} {
    if {$chain >= 16} { return "" }
    return "u_channel[expr {$chain / 8}]/scan_$direction\[[expr {$chain % 8}]\]"
  }
  return "u_channel0/$port"
}

# Sort the ports by edge and wanted position
# The netlist splits the buses, so a port's name carries escaped brackets. A port
# whose instance pin faces the channel between the instances goes on the nearer
# side edge at the channel, so that its path runs along the channel, where it can
# be buffered, and does not cross an instance.
set channel_low [[[$block findInst u_channel0] getBBox] yMax]
set channel_high [[[$block findInst u_channel1] getBBox] yMin]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set pin_tolerance [dbu 1.0]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bit_name [string map {\\ ""} $port]
  switch -glob $port {
    ch?_smp_* { set edge west }
    ch?_coef_* { set edge east }
    ch?_s_axi_* - ch?_irq { set edge north }
    default { set edge south }
  }
  set partner [partner_pin $bit_name]
  if {$partner ne ""} {
    lassign [split $partner /] inst_name pin_name
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    set wanted [expr {$edge in {west east} ? [$box yCenter] : [$box xCenter]}]
    if {$edge eq "south" && [$box yCenter] >= $channel_low - $pin_tolerance &&
        [$box yCenter] <= $channel_high + $pin_tolerance} {
      set edge [expr {[$box xCenter] < $die_middle ? "west" : "east"}]
      set wanted [expr {($channel_low + $channel_high) / 2}]
      puts "tpa_dual: $port faces the channel from $partner, placed on the $edge edge"
    }
  } else {
    set wanted [expr {([$die xMin] + [$die xMax]) / 2}]
  }
  dict lappend edge_ports $edge [list $wanted $port]
}

# Place one edge's ports on free tracks nearest their wanted positions
set length 0.192
foreach edge {west east north south} {
  set layer_name [expr {$edge in {west east} ? "M4" : "M5"}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set width [um [$layer getWidth]]
  set previous [expr {int(ceil(([dbu $core_margin_x] - $first) / double($pitch))) - 2}]
  set placed {}
  foreach entry [lsort -real -index 0 [dict get $edge_ports $edge]] {
    lassign $entry wanted port
    set index [expr {max(round(double($wanted - $first) / $pitch), $previous + 2)}]
    set previous $index
    lappend placed [list $port [um [expr {$first + $index * $pitch}]]]
  }

  # Slide the row back from the far corner if it overran
  set limit [um [expr {$edge in {west east} ? [$die yMax] : [$die xMax]}]]
  set overrun [expr {[lindex $placed end 1] - ($limit - $core_margin_x)}]
  if {$overrun > 0} {
    set shifted {}
    set ceiling [expr {$limit - $core_margin_x}]
    foreach entry [lreverse $placed] {
      lassign $entry port position
      set position [expr {min($position, $ceiling)}]
      lappend shifted [list $port $position]
      set ceiling [expr {$position - 2 * [um $pitch]}]
    }
    set placed [lreverse $shifted]
  }

  foreach entry $placed {
    lassign $entry port track
    switch $edge {
      west  { set location [list [expr {$length / 2}] $track]; set size [list $length $width] }
      east  { set location [list [expr {[um [$die xMax]] - $length / 2}] $track]; set size [list $length $width] }
      south { set location [list $track [expr {$length / 2}]]; set size [list $width $length] }
      north { set location [list $track [expr {[um [$die yMax]] - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -placed_status
  }
  puts [format "tpa_dual: %d pins on the %s edge from %.3f to %.3f um" [llength $placed] $edge \
    [lindex $placed 0 1] [lindex $placed end 1]]
}

# Check that no port was missed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no edge"
  }
}
