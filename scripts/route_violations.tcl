# Router violations by class

# Read the routed database and the router's report
set odb $::env(ODB)
set report_file $::env(REPORT)
set region_size [expr {[info exists ::env(REGION)] ? $::env(REGION) : 10.0}]
puts "route_violations: reading $odb and $report_file"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parse the report
# Each violation is a type line, a sources line and a box line. Any other line
# inside a violation stops the script, so that no violation goes uncounted.
set violations {}
set channel [open $report_file]
set current {}
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^violation type:\s*(\S+)} $line -> type]} {
    set current [dict create type $type sources {}]
  } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
    dict set current sources $sources
  } elseif {[regexp {^comment:} $line]} {
    continue
  } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
               $line -> x0 y0 x1 y1 layer]} {
    if {$current eq ""} { error "line $line_number: box without a violation type" }
    dict set current box [list $x0 $y0 $x1 $y1]
    dict set current layer $layer
    lappend violations $current
    set current {}
  } else {
    error "line $line_number of $report_file not understood: $line"
  }
}
close $channel
if {$current ne ""} { error "$report_file ends inside a violation" }
puts "route_violations: [llength $violations] violations"

# Index the instances by region
set bins [dict create]
proc bin_key {x y} {
  global region_size
  return [list [expr {int(floor($x / $region_size))}] [expr {int(floor($y / $region_size))}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  lassign [bin_key $x0 $y0] bx0 by0
  lassign [bin_key $x1 $y1] bx1 by1
  for {set bx $bx0} {$bx <= $bx1} {incr bx} {
    for {set by $by0} {$by <= $by1} {incr by} {
      dict lappend bins [list $bx $by] [list $inst $x0 $y0 $x1 $y1]
    }
  }
}

# Classify a net by what it connects
proc net_class {name} {
  global block
  if {$name in {VDD VSS}} { return supply }
  set net [$block findNet $name]
  if {$net eq "NULL"} { return unknown }
  if {[$net getSigType] eq "CLOCK" || [string match clknet* $name] || [string match *clk* $name]} {
    return clock
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return sram_pin }
    set master_name [$master getName]
    if {[string match TIE* $master_name]} { return tie }
    if {[string match port_buffer* [[$iterm getInst] getName]] || [string match output* [[$iterm getInst] getName]]} {
      return port_buffer
    }
  }
  if {[llength [$net getBTerms]] > 0} { return port }
  return signal
}

# Count by type, net class, master and region
set by_type [dict create]
set by_class [dict create]
set by_master [dict create]
set by_region [dict create]
set class_cache [dict create]
foreach violation $violations {
  set layer [dict get $violation layer]
  dict incr by_type "[dict get $violation type] $layer"
  lassign [dict get $violation box] x0 y0 x1 y1
  set classes {}
  foreach source [dict get $violation sources] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      if {![dict exists $class_cache $name]} { dict set class_cache $name [net_class $name] }
      lappend classes [dict get $class_cache $name]
    } elseif {[regexp {^(inst|blockage|obs|pin|iterm|bterm):} $source -> kind]} {
      lappend classes $kind
    }
  }
  set classes [lsort -unique $classes]
  dict incr by_class [expr {$classes eq "" ? "none" : [join $classes +]}]
  set masters {}
  set key [bin_key [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  if {[dict exists $bins $key]} {
    foreach entry [dict get $bins $key] {
      lassign $entry inst ix0 iy0 ix1 iy1
      if {$ix0 <= $x1 && $ix1 >= $x0 && $iy0 <= $y1 && $iy1 >= $y0} {
        lappend masters [[$inst getMaster] getName]
      }
    }
  }
  foreach master [lsort -unique $masters] { dict incr by_master $master }
  dict incr by_region $key
}

# Print the tables
proc print_top {title counts limit} {
  puts "route_violations: $title"
  set rows [lsort -integer -decreasing -stride 2 -index 1 $counts]
  set shown 0
  foreach {name count} $rows {
    if {[incr shown] > $limit} break
    puts [format "  %6d  %s" $count $name]
  }
}
print_top "by type and layer" $by_type 20
print_top "by net class of the sources" $by_class 20
set population [dict create]
foreach inst [$block getInsts] { dict incr population [[$inst getMaster] getName] }
set masters {}
dict for {master count} $by_master {
  lappend masters [format "%-32s of %6d placed, %5.1f per 100" $master [dict get $population $master] \
    [expr {100.0 * $count / [dict get $population $master]}]] $count
}
print_top "by cell master under the marker (a marker over several masters counts for each)" $masters 25
set regions {}
dict for {key count} $by_region {
  lassign $key bx by
  lappend regions [format "(%.0f, %.0f) to (%.0f, %.0f) um" [expr {$bx * $region_size}] [expr {$by * $region_size}] \
    [expr {($bx + 1) * $region_size}] [expr {($by + 1) * $region_size}]] $count
}
print_top "by region of $region_size um" $regions 15
