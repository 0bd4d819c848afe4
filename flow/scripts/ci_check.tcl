# Placed design checks for CI

source [file join [file dirname [info script]] open.tcl]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set failures 0
proc fail {message} {
  global failures
  puts "tpa: FAIL $message"
  incr failures
}

# Make every query that matches nothing an error
# OpenSTA only warns about an empty get_*, so each one is wrapped while the SDC is read.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_db $run_dir/3_place.odb
if {[catch {read_sdc $project_dir/flow/constraints/tpa_$mode.sdc} message]} {
  fail "constraints of $mode: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ""
  rename ::ci_$command ::$command
}
restrict_cells
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Check for unconstrained endpoints
# OpenSTA passes no clock edge through a clock gate whose test enable is held high, so
# in shift mode the gated registers read as unclocked and only the constraints are judged.
if {$mode ne "scan_shift"} {
  estimate_parasitics -placement
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set setup_report [string trim [sta::redirect_string_end]]
  if {$setup_report ne ""} {
    fail "check_setup:\n$setup_report"
  }
  puts "tpa: check_setup clean"
}

# Check the macros
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  # Pins must sit on their layer's tracks, or the router cannot reach them
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set rect [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
    } else {
      set tracks [$grid getGridX]
      set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    if {($centre - [lindex $tracks 0]) % $pitch} {
      fail "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
    }
  }
}
puts "tpa: [llength $macros] macros checked"

# Check the supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Cells are not on rows yet, so only the fixed ones are held to the grid.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}
puts "tpa: supplies checked"

if {$failures > 0} {
  error "$failures CI checks failed in $mode mode"
}
puts "tpa: CI checks passed in $mode mode"
