# Floorplan and scan check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set run_dir $::env(RUN_DIR)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$run_dir/3_place.odb"}]
set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the placed design
puts "check_floorplan: reading $odb"
read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Break one port on request
# FAULT=pin moves smp_valid to the north edge, to show that the check fails.
if {[info exists ::env(FAULT)] && $::env(FAULT) eq "pin"} {
  place_pin -pin_name smp_valid -layer M5 -location [list [um [$die xCenter]] [um [expr {[$die yMax] - 96}]]] \
    -pin_size {0.024 0.192}
  puts "check_floorplan: smp_valid moved to the north edge"
}

# Flow settings
if {$core_utilization != 0.53} { fail "core utilization is set to $core_utilization, not 0.53" }
if {abs($core_width - 196.992) > 1e-6 || abs($core_height - 145.530) > 1e-6} {
  fail "frozen core is set to $core_width x $core_height um, not 196.992 x 145.530 um"
}
foreach layers [list $signal_layers $clock_layers] {
  if {![regexp {^M([1-7])-M([1-7])$} $layers]} { fail "routing layers $layers leave M1 to M7" }
}
if {$macro_halo < 2.0} { fail "macro halo is $macro_halo um" }
if {$bank_channel < 14.0} { fail "bank channel is $bank_channel um" }
if {$chain_count != 8} { fail "$chain_count scan chains" }

# Outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {$aspect < 1.0 || $aspect > 1.5} { fail [format "core aspect ratio %.2f" $aspect] }
if {abs(fmod([um [$die dx]] / 0.192 + 0.5, 1.0) - 0.5) > 1e-6} {
  fail "die width [um [$die dx]] um is not a multiple of three M7 tracks"
}
# The outline was frozen with the RTL: die 200.448 x 148.770 um
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {abs($die_width - 200.448) > 1e-6 || abs($die_height - 148.770) > 1e-6} {
  fail [format "die %.3f x %.3f um is not the frozen 200.448 x 148.770 um" $die_width $die_height]
}
puts [format "check_floorplan: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, aspect %.2f" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $aspect]

# Utilization of the synthesized netlist at floorplan
# Scan flops count at the area of the plain flops that they replaced, and taps not at all.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $run_dir/2_floorplan.odb
set area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {^SDFHx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set master [$floorplan_db findMaster DFFHQNx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
if {abs($utilization - 53.0) > 1.0} { fail [format "floorplan utilization %.1f%%" $utilization] }
puts [format "check_floorplan: utilization at floorplan %.1f%%" $utilization]

# Macros: column, orientation and the side their pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  return [expr {$x / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}
set banks {}
set stores {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { regexp {u_bank([0-3])/} [$inst getName] -> number; dict set banks $number $inst }
    fakeram7_256x32 { lappend stores $inst }
  }
}
if {[dict size $banks] != 4 || [llength $stores] != 2} { fail "[dict size $banks] banks and [llength $stores] stores" }
foreach {number side} {0 east 1 east 2 west 3 west} {
  set inst [dict get $banks $number]
  if {[pin_side $inst] ne $side} { fail "bank $number pins face [pin_side $inst]" }
}
foreach number {0 1} {
  if {[[[dict get $banks $number] getBBox] xMin] != [$core xMin]} { fail "bank $number is not against the west edge" }
}
set channel [um [expr {[[[dict get $banks 2] getBBox] xMin] - [[[dict get $banks 0] getBBox] xMax]}]]
if {$channel < 14.0} { fail "bank channel is $channel um" }
set corridor [um [expr {[[[dict get $banks 1] getBBox] yMin] - [[[dict get $banks 0] getBBox] yMax]}]]
if {$corridor < 10.0} { fail "bank corridor is $corridor um" }
foreach inst $stores {
  if {[pin_side $inst] ne "west"} { fail "[$inst getName] pins face east" }
  if {[[$inst getBBox] xMax] != [$core xMax]} { fail "[$inst getName] is not against the east edge" }
}
puts [format "check_floorplan: channel %.3f um, corridor %.3f um" $channel $corridor]

# Keep-outs
# No row may enter the halo of a macro's pinless sides (north and south of every SRAM,
# east of banks 2 and 3), and every row must be wide enough for its taps.
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set macros [concat [dict values $banks] $stores]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < 14.0} { fail "row [$row getName] is [um [$box dx]] um wide" }
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} continue
    if {[$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
      fail "row [$row getName] enters the halo of [$inst getName]"
    }
  }
}
foreach number {2 3} {
  set macro [[dict get $banks $number] getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
    if {[$box xMin] >= [$macro xMax] && [$box xMin] < [$macro xMax] + $halo} {
      fail "row [$row getName] enters the east halo of bank $number"
    }
  }
}

# Once cells are legal, none may lie in a halo
if {![catch {check_placement} message]} {
  foreach inst $macros {
    set macro [$inst getBBox]
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock]} continue
      set box [$cell getBBox]
      if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} continue
      if {[$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
        fail "[$cell getName] lies in the halo of [$inst getName]"
      }
    }
  }
  puts "check_floorplan: placement legal, halos clear"
} else {
  puts "check_floorplan: cells not legal yet, so halos are judged by rows only"
}

# Pin edges
set edges {smp_* west coef_* east s_axi_* north irq north axi_clk north axi_aresetn north
  clk south rst_n south test_mode south scan_en south scan_in* south scan_out* south}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} { set expected $edge; break }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set actual [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
    [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
  if {$actual ne $expected} { fail "$name is on the $actual edge, not $expected" }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer > 7} { fail "$name is on a layer above M7" }
}
puts "check_floorplan: [llength [$block getBTerms]] ports checked"

# Reserved M7 tracks
set m7 [[ord::get_db_tech] findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} { lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}] }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set expected [expr {([llength $tracks] + 2) / 3}]
if {[llength $reserved] != $expected} { fail "[llength $reserved] M7 tracks reserved, not $expected" }
foreach x $reserved {
  if {([lsearch -exact -integer $tracks $x] % 3) != 0} { fail "reserved M7 track at [um $x] is not every third" }
}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      foreach x $reserved {
        if {[$box xMin] < $x + 16 && [$box xMax] > $x - 16} { fail "$net strap at [um [$box xMin]] covers a reserved track"; break }
      }
    }
  }
}
puts "check_floorplan: [llength $reserved] reserved M7 tracks"

# Find what drives a net, looking through buffers and inverters
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return [list inst $driver] }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Scan chains
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain [expr {$chain in $axi_chains ? "axi_clk" : "clk"}]
  set found [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set length 0
  while {[lindex $found 0] eq "inst"} {
    set flop [lindex $found 1]
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      fail "chain $chain passes through [$flop getName]"
      break
    }
    set clock [driver_of [[$flop findITerm CLK] getNet]]
    while {[lindex $clock 0] eq "inst" && [string match ICG* [[[lindex $clock 1] getMaster] getName]]} {
      set clock [driver_of [[[lindex $clock 1] findITerm CLK] getNet]]
    }
    if {$clock ne [list port $domain]} {
      fail "chain $chain leaves $domain at [$flop getName]"
      break
    }
    incr length
    set found [driver_of [[$flop findITerm SI] getNet]]
  }
  if {$found ne [list port "scan_in\[$chain\]"]} {
    fail "chain $chain does not start at scan_in\[$chain\]"
  }
  puts "check_floorplan: chain $chain on $domain, $length flops"
  incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} { fail "$chained of $scan_flops scan flops are on a chain" }

if {$failures > 0} {
  error "check_floorplan: $failures failures"
}
puts "check_floorplan: PASS"
