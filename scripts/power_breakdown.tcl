# Power breakdown by cell class and unit

proc need_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "power_breakdown: $name is not set" }
  if {![file isfile $::env($name)]} { error "power_breakdown: no file at $name=$::env($name)" }
  return $::env($name)
}

# Check the inputs
foreach name {ODB POWER_TSV REPORT_JSON} { need_file $name }
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} { error "power_breakdown: OUT is not set" }
set limits_file [file normalize [file join [file dirname [info script]] .. signoff tpa.limits.toml]]
if {[info exists ::env(LIMITS)]} { set limits_file $::env(LIMITS) }
if {![file isfile $limits_file]} { error "power_breakdown: no limits file at $limits_file" }
set stage_files {}
foreach {name stage} {ODB_CTS cts ODB_GLOBAL_ROUTE {global route} ODB_DETAIL_ROUTE {detail route}} {
  if {[info exists ::env($name)]} { lappend stage_files $stage [need_file $name] }
}

# Read the figures of the sign-off report
set report [open $::env(REPORT_JSON)]
set json [read $report]
close $report
set figures [dict create]
foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
              sequential_power_mw combinational_power_mw macro_power_mw} {
  set found [regexp -all -inline "\"$name\": (\[-+0-9.eE\]+)\[,\n\]" $json]
  if {[llength $found] != 2} { error "power_breakdown: $::env(REPORT_JSON) holds no single figure $name" }
  dict set figures $name [lindex $found 1]
}

# Read the specification's SRAM estimates
set limits [open $limits_file]
set macro_estimate [dict create]
foreach {line master value} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} [read $limits]] {
  dict set macro_estimate $master $value
}
close $limits
if {[dict size $macro_estimate] == 0} { error "power_breakdown: no macro_mw estimates in $limits_file" }

# Read the hold buffers of the earlier stages
# Each stage's repair takes names that are free in its database, so a hold buffer
# belongs to the first stage whose database holds its name.
set stage_holds [dict create]
foreach {stage file} $stage_files {
  puts "power_breakdown: reading the hold buffers of $file"
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set names [dict create]
  foreach inst [[[$database getChip] getBlock] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} { dict set names [$inst getName] 1 }
  }
  dict set stage_holds $stage $names
  odb::dbDatabase_destroy $database
  puts "power_breakdown: $stage holds [dict size $names] hold buffers"
}

# Read the final database
puts "power_breakdown: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "power_breakdown: $::env(ODB) holds no block" }

# Group the units
set unit_groups {
  u_lag_array {lag array} u_error_unit {error unit}
  u_solver solver u_matrix_store solver u_factor_store solver
  u_buffer {buffer and capture} u_capture {buffer and capture}
  u_axi AXI u_sequencer sequencer u_coef_port {coefficient port}
  u_reset_core {reset synchronizers} u_reset_axi {reset synchronizers}
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc unit_of_name {name} {
  set first [lindex [split $name /] 0]
  if {[dict exists $::unit_groups $first]} { return $first }
  return ""
}

# Find the units of the sinks below a top-level cell, through the flow's own cells
proc sink_units {inst} {
  set name [$inst getName]
  if {[dict exists $::sink_memo $name]} { return [dict get $::sink_memo $name] }
  set units {}
  foreach net [output_nets $inst] {
    if {[llength [$net getBTerms]] > 0} { lappend units port }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set unit [unit_of_name [$load getName]]
      if {$unit ne ""} {
        lappend units $unit
      } else {
        lappend units {*}[sink_units $load]
      }
    }
  }
  set units [lsort -unique $units]
  dict set ::sink_memo $name $units
  return $units
}

# Find the unit of the driver above a top-level cell
proc driver_unit {inst} {
  set net [input_net $inst]
  if {$net eq "NULL"} { return "" }
  set source [driver $net]
  if {$source eq "NULL"} { return "" }
  set unit [unit_of_name [$source getName]]
  if {$unit ne "" || ![is_buffer $source]} { return $unit }
  return [driver_unit $source]
}

# Tell whether a clock buffer sits below a clock gate
proc below_gate {inst} {
  set name [$inst getName]
  if {[dict exists $::gate_memo $name]} { return [dict get $::gate_memo $name] }
  set result 0
  set net [input_net $inst]
  if {$net ne "NULL"} {
    set source [driver $net]
    if {$source ne "NULL"} {
      if {[string match ICG* [[$source getMaster] getName]]} {
        set result 1
      } elseif {[is_buffer $source]} {
        set result [below_gate $source]
      }
    }
  }
  dict set ::gate_memo $name $result
  return $result
}

# Class every instance
set sink_memo [dict create]
set gate_memo [dict create]
set classes [dict create]
set units [dict create]
set fillers [dict create]
set stage_count [dict create]
set stage_numbers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set leaf [lindex [split $name /] end]
  set outputs [output_nets $inst]
  set input [input_net $inst]
  set on_clock [expr {$input ne "NULL" && [$input getSigType] eq "CLOCK"}]
  foreach net $outputs {
    if {[$net getSigType] ne "CLOCK"} { set on_clock 0 }
  }

  if {$type eq "CORE_SPACER"} {
    set class {physical-only cells}
    dict set fillers [string map {\\ {}} $name] 1
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || $type eq "CORE_ANTENNACELL"} {
    set class {physical-only cells}
  } elseif {[$master isBlock]} {
    set class SRAMs
  } elseif {[string match ICG* $cell]} {
    set class {clock gates}
  } elseif {[$master isSequential]} {
    set class registers
  } elseif {$on_clock && [llength $outputs] == 0} {
    set class {clock buffers, dummy loads}
  } elseif {$on_clock && [regexp {^(delaybuf_|group_delay_|axi_clk_delay_)} $leaf]} {
    set class {clock buffers, delay and balance}
  } elseif {$on_clock && [below_gate $inst]} {
    set class {clock buffers, gated subtrees}
  } elseif {$on_clock} {
    set class {clock buffers, register tree}
  } elseif {[regexp {^hold[0-9]+$} $leaf]} {
    set stage eco
    if {[llength $stage_files] == 0} { set stage {stage unknown} }
    foreach {candidate file} $stage_files {
      if {[dict exists $stage_holds $candidate $name]} {
        set stage $candidate
        break
      }
    }
    set class "hold buffers, $stage"
    dict incr stage_count $stage
    regexp {[0-9]+$} $leaf number
    dict lappend stage_numbers $stage $number
  } elseif {[regexp {^(place|rebuffer|split|wire|input|output|clone|load_slew|port_buffer_|constant_output_buffer_)[0-9]+$} $leaf]} {
    set class {repair buffers}
  } else {
    set class logic
  }
  set key [string map {\\ {}} $name]
  dict set classes $key $class

  # Take the unit from the name, else from the sinks
  set unit [unit_of_name $name]
  if {$unit eq "" && ![string match physical* $class]} {
    if {[llength $outputs] == 0 && $input ne "NULL" && [driver $input] ne "NULL"} {
      set source [driver $input]
      set found [unit_of_name [$source getName]]
      set found [expr {$found ne "" ? [list $found] : [sink_units $source]}]
    } else {
      set found [sink_units $inst]
    }
    set found [lsearch -all -inline -not $found port]
    set groups [lsort -unique [lmap token $found {dict get $unit_groups $token}]]
    if {[llength $found] == 1} {
      set unit [lindex $found 0]
    } elseif {[llength $groups] == 1} {
      set unit "[lindex $groups 0] (several)"
    } elseif {[llength $groups] > 1} {
      set unit [expr {[string match clock* $class] ? {shared clock tree} : {shared logic (several units)}}]
    } else {
      set unit [driver_unit $inst]
      if {$unit eq ""} { set unit {top level, no unit} }
    }
  } elseif {$unit eq ""} {
    set unit {physical-only}
  }
  dict set units $key $unit
}
puts "power_breakdown: [dict size $classes] instances classed, [dict size $fillers] fillers"
dict for {stage count} $stage_count { puts "power_breakdown: $count hold buffers from $stage" }

# Read the power table
puts "power_breakdown: reading $::env(POWER_TSV)"
set table [open $::env(POWER_TSV)]
set header [gets $table]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "power_breakdown: unexpected header in $::env(POWER_TSV): $header"
}
set sums [dict create]
set seen [dict create]
set fillers_table 0
set line_number 1
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} { error "power_breakdown: line $line_number of $::env(POWER_TSV) not parsed: $line" }
  lassign $fields name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} { error "power_breakdown: line $line_number of $::env(POWER_TSV) not parsed: $line" }
  }
  if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-18} {
    error "power_breakdown: line $line_number of $::env(POWER_TSV) does not add up: $line"
  }
  if {![dict exists $classes $name]} { error "power_breakdown: $name of the power table is not in $::env(ODB)" }
  if {[dict exists $seen $name]} { error "power_breakdown: $name is twice in the power table" }
  dict set seen $name 1
  set class [dict get $classes $name]
  if {[dict exists $fillers $name]} { incr fillers_table }
  set unit [dict get $units $name]
  foreach key [list "class\t$class" "unit\t$unit" "cross\t$unit\t$class"] {
    if {![dict exists $sums $key]} { dict set sums $key {0 0.0 0.0 0.0 0.0} }
    lassign [dict get $sums $key] count a b c d
    dict set sums $key [list [incr count] [expr {$a + $internal}] [expr {$b + $switching}] \
      [expr {$c + $leakage}] [expr {$d + $total}]]
  }
}
seek $table -1 end
if {[read $table 1] ne "\n"} { error "power_breakdown: $::env(POWER_TSV) ends inside a line" }
close $table
puts "power_breakdown: [dict size $seen] instances in the power table, $fillers_table fillers"

# Take the fillers in full or not at all
# Fillers carry no power, so a table cut short among them would still add up.
if {$fillers_table > 0 && $fillers_table != [dict size $fillers]} {
  error "power_breakdown: the power table holds $fillers_table of the database's [dict size $fillers] fillers"
}

# Match the database against the table
set missing 0
dict for {name class} $classes {
  if {[dict exists $seen $name]} continue
  if {[dict exists $fillers $name]} continue
  if {[incr missing] <= 10} { puts "power_breakdown: $name ($class) is not in the power table" }
}
if {$missing > 0} { error "power_breakdown: $missing instances of the database are missing from the power table" }

proc sum_of {kind labels} {
  set result {0 0.0 0.0 0.0 0.0}
  foreach label $labels {
    if {![dict exists $::sums "$kind\t$label"]} continue
    set result [lmap x $result y [dict get $::sums "$kind\t$label"] {expr {$x + $y}}]
  }
  return $result
}

# Compare the sums with the sign-off figures
# Sign-off's groups follow OpenSTA's report_power: a macro first, then a cell whose
# every output is in the clock network (the gates, the tree's buffers and its dummy
# loads), then a sequential cell, and every other cell is combinational. The macro
# figure adds the specification's fixed SRAM estimate to their Liberty power.
set class_names [lsort -unique [lmap key [dict keys $sums "class\t*"] {lindex [split $key \t] 1}]]
set clock_classes [lsearch -all -inline -glob $class_names clock*]
set estimate 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![dict exists $macro_estimate [$master getName]]} { error "power_breakdown: no estimate for [$master getName]" }
  set estimate [expr {$estimate + [dict get $macro_estimate [$master getName]]}]
}
set all [sum_of class $class_names]
set macro [sum_of class SRAMs]
set clock [sum_of class $clock_classes]
set sequential [sum_of class registers]
set combinational [sum_of class [lsearch -all -inline -not -regexp $class_names {^(clock|registers|SRAMs)}]]
set total_mw [expr {1e3 * [lindex $all 4] + $estimate}]
set checks [list \
  internal_power_mw [expr {1e3 * [lindex $all 1]}] \
  switching_power_mw [expr {1e3 * [lindex $all 2]}] \
  leakage_power_mw [expr {1e3 * [lindex $all 3]}] \
  clock_power_mw [expr {1e3 * [lindex $clock 4]}] \
  sequential_power_mw [expr {1e3 * [lindex $sequential 4]}] \
  combinational_power_mw [expr {1e3 * [lindex $combinational 4]}] \
  macro_power_mw [expr {1e3 * [lindex $macro 4] + $estimate}] \
  power_mw $total_mw]
set failed 0
set check_lines {}
foreach {name value} $checks {
  set figure [dict get $figures $name]
  set error_pct [expr {100.0 * ($value - $figure) / $figure}]
  set verdict [expr {abs($error_pct) <= 0.5 ? "match" : "MISMATCH"}]
  if {$verdict ne "match"} { incr failed }
  lappend check_lines [format "  %-24s %10.3f %10.3f %+8.3f%%  %s" $name $figure $value $error_pct $verdict]
  puts [lindex $check_lines end]
}
if {$failed > 0} { error "power_breakdown: $failed sums differ from $::env(REPORT_JSON) by more than 0.5%" }

# Write the tables
set cells_mw [expr {$total_mw - [dict get $figures macro_power_mw]}]
set out [open $::env(OUT) w]
set command {}
foreach name {ODB POWER_TSV REPORT_JSON ODB_CTS ODB_GLOBAL_ROUTE ODB_DETAIL_ROUTE LIMITS OUT} {
  if {[info exists ::env($name)]} { lappend command "$name=$::env($name)" }
}
puts $out "Power breakdown of tpa, generated by scripts/power_breakdown.tcl"
puts $out "Command: [join $command] openroad -no_init -threads [thread_count] -exit scripts/power_breakdown.tcl"
if {[info exists ::env(RUN_LABEL)]} { puts $out "Run: $::env(RUN_LABEL)" }
puts $out "Power at TT with the workload's activity, in mW. The SRAMs' rows hold their Liberty"
puts $out [format "power alone; the sign-off macro figure adds the fixed estimate of %.1f mW." $estimate]
puts $out ""
puts $out "Sign-off figures"
foreach name {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
              sequential_power_mw combinational_power_mw macro_power_mw} {
  puts $out [format "  %-24s %10.3f" $name [dict get $figures $name]]
}
puts $out [format "  %-24s %10.3f" "cells (total less macro)" $cells_mw]
puts $out ""
puts $out "Sums of the power table against the sign-off figures (limit 0.5%)"
puts $out [format "  %-24s %10s %10s %9s" figure sign-off table error]
foreach line $check_lines { puts $out $line }
puts $out ""
puts $out "Instances: [dict size $classes] in the database, [dict size $seen] in the power table;\
  fillers [dict size $fillers] in the database, $fillers_table in the table"
puts $out ""

proc row {out label values {cells_mw ""}} {
  lassign $values count internal switching leakage total
  if {$cells_mw eq "none"} {
    set share ""
  } elseif {$cells_mw eq ""} {
    set share -
  } else {
    set share [format %.1f [expr {100e3 * $total / $cells_mw}]]
  }
  puts $out [string trimright [format "  %-38s %7d %9.3f %9.3f %9.3f %9.3f %6s" $label $count \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] $share]]
}
set heading [format "  %-38s %7s %9s %9s %9s %9s %6s" "" cells internal switching leakage total "cells%"]

puts $out [format "By cell class (cells%% is the share of the cells' power, %.3f mW)" $cells_mw]
puts $out $heading
set class_order {
  {clock buffers, register tree} {clock buffers, gated subtrees} {clock buffers, delay and balance}
  {clock buffers, dummy loads} {clock gates} registers
  {hold buffers, cts} {hold buffers, global route} {hold buffers, detail route} {hold buffers, eco}
  {hold buffers, stage unknown} {repair buffers} logic SRAMs {physical-only cells}
}
foreach class $class_names {
  if {$class ni $class_order} { error "power_breakdown: class $class has no place in the table" }
}
foreach class $class_order {
  if {$class in $class_names} {
    row $out $class [sum_of class [list $class]] [expr {$class eq "SRAMs" ? "" : $cells_mw}]
  }
}
row $out {clock buffers, all} [sum_of class [lsearch -all -inline -glob $class_names {clock buffers*}]] $cells_mw
row $out {hold buffers, all} [sum_of class [lsearch -all -inline -glob $class_names {hold*}]] $cells_mw
row $out {all instances} $all
puts $out ""

puts $out "Hold buffers in the database by the stage that inserted them"
foreach stage {cts {global route} {detail route} eco {stage unknown}} {
  if {![dict exists $stage_count $stage]} continue
  set numbers [lsort -integer [dict get $stage_numbers $stage]]
  puts $out [format "  %-14s %6d  hold%d to hold%d" $stage [dict get $stage_count $stage] \
    [lindex $numbers 0] [lindex $numbers end]]
}
puts $out ""

puts $out "By unit (flow cells at the top level go to the unit of their sinks; SRAMs included)"
puts $out [string trimright [string range $heading 0 end-6]]
set unit_names [lsort -unique [lmap key [dict keys $sums "unit\t*"] {lindex [split $key \t] 1}]]
set unit_order {}
foreach group {{lag array} {error unit} solver {buffer and capture} AXI sequencer {coefficient port}
               {reset synchronizers}} {
  set members [lmap {token label} $unit_groups {expr {$label eq $group ? $token : [continue]}}]
  lappend members "$group (several)"
  lappend unit_order $members
  row $out $group [sum_of unit $members] none
  if {$group eq "solver"} {
    foreach token {u_solver u_matrix_store u_factor_store} { row $out "  $token" [sum_of unit [list $token]] none }
  }
}
set unit_order [concat {*}$unit_order]
foreach unit $unit_names {
  if {$unit ni $unit_order} {
    row $out $unit [sum_of unit [list $unit]] none
    lappend unit_order $unit
  }
}
row $out {all instances} $all none
puts $out ""

puts $out "Unit x class, total mW (cells in parentheses)"
set columns {
  {clock buffers*} clock {clock gates} gates registers registers {hold*} hold {repair buffers} repair
  logic logic SRAMs SRAMs {physical-only cells} physical
}
set line [format "  %-30s" ""]
foreach {pattern label} $columns { append line [format " %16s" $label] }
puts $out $line
set rows [list]
foreach group {{lag array} {error unit} solver {buffer and capture} AXI sequencer {coefficient port}
               {reset synchronizers}} {
  set members [lmap {token label} $unit_groups {expr {$label eq $group ? $token : [continue]}}]
  lappend rows $group [concat $members [list "$group (several)"]]
}
foreach unit $unit_names {
  if {[lsearch -exact [concat {*}[dict values $rows]] $unit] < 0} { lappend rows $unit [list $unit] }
}
foreach {label members} $rows {
  set line [format "  %-30s" $label]
  foreach {pattern column} $columns {
    set keys {}
    foreach unit $members {
      foreach class [lsearch -all -inline -glob $class_names $pattern] { lappend keys "$unit\t$class" }
    }
    set values [sum_of cross $keys]
    append line [format " %8.3f (%5d)" [expr {1e3 * [lindex $values 4]}] [lindex $values 0]]
  }
  puts $out $line
}
close $out
puts "power_breakdown: wrote $::env(OUT)"
