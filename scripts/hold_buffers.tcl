# Hold buffers of a stage and their causes

proc need_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "hold_buffers: $name is not set" }
  if {![file isfile $::env($name)]} { error "hold_buffers: no file at $name=$::env($name)" }
  return $::env($name)
}

# Check the inputs
foreach name {ODB_BEFORE ODB_AFTER SPEF_BEFORE HOLD_LOG} { need_file $name }
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} { error "hold_buffers: OUT is not set" }
set stage_files {}
foreach {name stage} {ODB_CTS cts ODB_GLOBAL_ROUTE {global route}} {
  if {[info exists ::env($name)]} { lappend stage_files $stage [need_file $name] }
}
set margin 12.0

# Read the count that the stage's repair gave
set log [open $::env(HOLD_LOG)]
set inserted [regexp -all -inline {Inserted ([0-9]+) hold buffers} [read $log]]
close $log
if {[llength $inserted] != 2} { error "hold_buffers: $::env(HOLD_LOG) holds no single hold repair" }
set expected [lindex $inserted 1]

proc read_names {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set names [dict create]
  foreach inst [[[$database getChip] getBlock] getInsts] { dict set names [$inst getName] 1 }
  odb::dbDatabase_destroy $database
  return $names
}

# Find the timing endpoints below a net, through buffers and logic
proc net_endpoints {net} {
  set name [$net getName]
  if {[dict exists $::endpoint_memo $name]} { return [dict get $::endpoint_memo $name] }
  set endpoints {}
  foreach bterm [$net getBTerms] { lappend endpoints [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend endpoints [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend endpoints {*}[net_endpoints [$output getNet]]
      }
    }
  }
  set endpoints [lsort -unique $endpoints]
  dict set ::endpoint_memo $name $endpoints
  return $endpoints
}

# Read the names of the earlier stages
set stage_names [dict create]
foreach {stage file} $stage_files {
  puts "hold_buffers: reading the names of $file"
  dict set stage_names $stage [read_names $file]
}
puts "hold_buffers: reading the names of $::env(ODB_BEFORE)"
set before [read_names $::env(ODB_BEFORE)]

# Find the new hold buffers and their endpoints in the later database
puts "hold_buffers: reading $::env(ODB_AFTER)"
set database [odb::dbDatabase_create]
odb::read_db $database $::env(ODB_AFTER)
set after_block [[$database getChip] getBlock]
set buffers [dict create]
set endpoint_memo [dict create]
set other_new {}
set after_names [dict create]
set stage_count [dict create]
foreach inst [$after_block getInsts] {
  set name [$inst getName]
  dict set after_names $name 1
  set is_hold [regexp {(^|/)hold[0-9]+$} $name]
  if {$is_hold} {
    set stage "[file rootname [file tail $::env(ODB_BEFORE)]] or earlier"
    foreach {candidate file} $stage_files {
      if {[dict exists $stage_names $candidate $name]} {
        set stage $candidate
        break
      }
    }
    if {![dict exists $before $name]} { set stage "new in [file rootname [file tail $::env(ODB_AFTER)]]" }
    dict incr stage_count $stage
  }
  if {[dict exists $before $name]} continue
  if {!$is_hold} {
    lappend other_new "$name ([[$inst getMaster] getName])"
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL"} { error "hold_buffers: $name drives no net" }
  dict set buffers [string map {\\ {}} $name] [list [[$inst getMaster] getName] [net_endpoints $net]]
}
odb::dbDatabase_destroy $database
set removed [llength [lmap name [dict keys $before] {expr {[dict exists $after_names $name] ? [continue] : $name}}]]
puts "hold_buffers: [dict size $buffers] new hold buffers, [llength $other_new] other new cells, $removed cells removed"
if {[dict size $buffers] != $expected} {
  error "hold_buffers: [dict size $buffers] new hold buffers, but $::env(HOLD_LOG) reports $expected"
}

# Open the earlier database as the ECO stage does
# The stage's own settings, corners and SDC are read, the crossings get the hold
# uncertainty that its repair used, and scan_en is free.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set project_dir [file dirname $flow_dir]
source $flow_dir/settings.tcl
source $flow_dir/scripts/util.tcl
source $flow_dir/scripts/eco_util.tcl
set ::clock_tree_built 1
open_stage $::env(ODB_BEFORE)
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_BEFORE)
}
foreach {from to hold} {clk axi_clk 66 axi_clk clk 48} {
  set_clock_uncertainty -hold $hold -from [get_clocks $from] -to [get_clocks $to]
}
unset_case_analysis [get_ports scan_en]

# Count the failing endpoints as the repair did
set failing [dict create]
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    dict lappend failing [get_full_name [$path_end pin]] $corner
  }
}
puts "hold_buffers: [dict size $failing] endpoints under the $margin ps margin before the repair"
set endpoints [lsort -unique [concat {*}[lmap {name entry} $buffers {lindex $entry 1}]]]
set unserved [lmap endpoint [dict keys $failing] {expr {$endpoint in $endpoints ? [continue] : $endpoint}}]
puts "hold_buffers: [llength $endpoints] endpoints served, [llength $unserved] failing endpoints served by none"

# Read the worst hold path of an endpoint at one corner, in ps
# The report's lines give the latencies, the CRPR, the uncertainty and the library
# hold time, which the path end does not return one by one. The report's search
# frees the path end, so its properties are read first.
proc hold_path {pin corner} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner] 0]
  if {$path_end eq ""} { return {} }
  set values [dict create start [get_full_name [get_property $path_end startpoint]] \
                launch_clock [get_name [get_property $path_end startpoint_clock]] \
                capture_clock [get_name [get_property $path_end endpoint_clock]] \
                slack [expr {1e12 * [$path_end slack]}] launch 0.0 capture 0.0 crpr 0.0 uncertainty 0.0 \
                hold 0.0 port 0]
  set result [with_output_to_variable report \
                [list report_checks -to $pin -path_delay min -scenes $corner -format full -digits 3]]
  set side launch
  foreach line [split $report \n] {
    if {[string match "*data arrival time" $line]} { set side capture }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> reported]} { set report_slack $reported }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v] )?(.*?)\s*$} $line -> step time label]} continue
    switch -glob -- $label {
      "clock network delay*" { dict set values $side $step }
      "input external delay" { dict set values port 1 }
      "*clock uncertainty" { dict set values uncertainty $step }
      "clock reconvergence pessimism" { dict set values crpr $step }
      "library hold time" { dict set values hold $step }
    }
  }
  if {$side ne "capture" || ![info exists report_slack]} {
    error "hold_buffers: no path report for [get_full_name $pin] at $corner: $result"
  }
  if {abs($report_slack - [dict get $values slack]) > 0.01} {
    error "hold_buffers: the report of [get_full_name $pin] at $corner gives slack $report_slack, not [dict get $values slack]"
  }
  return $values
}

# Class an endpoint by its pin and its worst path
proc endpoint_class {pin path held} {
  global block
  set parts [split $pin /]
  set inst [$block findInst [join [lrange $parts 0 end-1] /]]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} [join [lrange $parts 0 end-1] /]]] }
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return {SRAM input} }
  if {[lindex $parts end] eq "SI" || !$held} { return {scan path} }
  if {[dict get $path launch_clock] ne [dict get $path capture_clock]} { return {clock crossing} }
  if {[dict get $path port]} { return {register from input port} }
  if {$inst ne "NULL" && [[$inst getMaster] isSequential] && [lindex $parts end] eq "D"} {
    return {register from register}
  }
  return other
}

# Judge every served endpoint
# The skew term is the capture latency, less the CRPR credit, less the launch
# latency: a late capture clock raises the hold requirement by that much, so equal
# latencies would give slack plus the skew term.
set results [dict create]
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] != 1} { set pin [get_ports -quiet $endpoint] }
  if {[llength $pin] != 1} { error "hold_buffers: endpoint $endpoint is not in $::env(ODB_BEFORE)" }
  set worst ""
  set corners {}
  foreach corner {slow fast} {
    set path [hold_path $pin $corner]
    if {$path eq ""} continue
    if {[dict get $path slack] < $margin} { lappend corners $corner }
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
      set worst [dict merge $path [list corner $corner]]
    }
  }
  if {$worst eq ""} { error "hold_buffers: no hold path to $endpoint" }
  dict set results $endpoint [dict merge $worst [list failed $corners]]
  if {[dict size $results] % 100 == 0} { puts "hold_buffers: [dict size $results] endpoints timed" }
}

# Recheck the failing paths with scan_en held
set_case_analysis 0 [get_ports scan_en]
dict for {endpoint result} $results {
  set held 1
  if {[llength [dict get $result failed]] > 0} {
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} { set pin [get_ports $endpoint] }
    set path [hold_path $pin [dict get $result corner]]
    set held [expr {$path ne "" && [dict get $path slack] < $margin}]
  }
  dict set results $endpoint class [endpoint_class $endpoint $result $held]
}

# Decide the causes
dict for {endpoint result} $results {
  dict with result {
    set skew [expr {$capture + $crpr - $launch}]
    set equal [expr {$slack + $skew}]
    if {[llength $failed] == 0} {
      set cause {not failing}
    } elseif {$equal >= $margin} {
      set cause skew
    } elseif {$port} {
      set cause {fixed: port budget}
    } else {
      set fixes {}
      if {$equal + $hold >= $margin} { lappend fixes $hold {hold time} }
      if {$equal + $uncertainty >= $margin} {
        lappend fixes $uncertainty [expr {$launch_clock ne $capture_clock ? {crossing uncertainty} : {uncertainty}}]
      }
      set cause [expr {[llength $fixes] == 0 ? {fixed: hold time and uncertainty}
                       : "fixed: [lindex [lsort -stride 2 -real -decreasing $fixes] 1]"}]
    }
  }
  dict set results $endpoint skew $skew
  dict set results $endpoint cause $cause
}

# Class each buffer by its worst endpoint
set unit_names {u_lag_array u_error_unit u_solver u_matrix_store u_factor_store u_buffer u_capture
                u_axi u_sequencer u_coef_port u_reset_core u_reset_axi}
set tables [dict create]
proc count {key} { dict incr ::tables $key }
set buffer_lines {}
dict for {name entry} $buffers {
  lassign $entry cell served
  set worst ""
  foreach endpoint $served {
    if {$worst eq "" || [dict get $results $endpoint slack] < [dict get $results $worst slack]} { set worst $endpoint }
  }
  set result [dict get $results $worst]
  set unit [lindex [split $worst /] 0]
  if {$unit ni $unit_names} { set unit {top level (port)} }
  set failed [dict get $result failed]
  set corner [expr {[llength $failed] == 2 ? "both" : [llength $failed] == 0 ? "neither" : $failed}]
  count "buffer\t[dict get $result class]\t[dict get $result cause]"
  count "unit\t$unit\t[dict get $result cause]"
  count "corner\t$corner"
  lappend buffer_lines [format "%-48s %-18s %4d  %-26s %-24s %-7s %7.1f %7.1f  %s" $name $cell [llength $served] \
    [dict get $result class] [dict get $result cause] $corner [dict get $result slack] [dict get $result skew] $worst]
}
dict for {endpoint result} $results {
  count "endpoint\t[dict get $result class]\t[dict get $result cause]"
}

# Write the tables
proc keys_of {kind position} {
  return [lsort -unique [lmap key [dict keys $::tables "$kind\t*"] {lindex [split $key \t] $position}]]
}
proc cross_table {out kind title} {
  set rows [keys_of $kind 1]
  set causes [keys_of $kind 2]
  puts $out $title
  set line [format "  %-26s" ""]
  foreach cause $causes { append line [format " %22s" $cause] }
  puts $out "$line  total"
  foreach row $rows {
    set line [format "  %-26s" $row]
    set total 0
    foreach cause $causes {
      set value [expr {[dict exists $::tables "$kind\t$row\t$cause"] ? [dict get $::tables "$kind\t$row\t$cause"] : 0}]
      incr total $value
      append line [format " %22d" $value]
    }
    puts $out "$line  $total"
  }
  puts $out ""
}
set out [open $::env(OUT) w]
set command {}
foreach name {ODB_BEFORE ODB_AFTER SPEF_BEFORE HOLD_LOG ODB_CTS ODB_GLOBAL_ROUTE OUT} {
  if {[info exists ::env($name)]} { lappend command "$name=$::env($name)" }
}
puts $out "Hold buffers of tpa's ECO, generated by scripts/hold_buffers.tcl"
puts $out "Command: [join $command] openroad -no_init -threads [thread_count] -exit scripts/hold_buffers.tcl"
if {[info exists ::env(RUN_LABEL)]} { puts $out "Run: $::env(RUN_LABEL)" }
puts $out "Timing of [file tail $::env(ODB_BEFORE)] with [file tail $::env(SPEF_BEFORE)] at SS and FF in one session,"
puts $out "scan_en free and the repair's crossing uncertainty (66 ps clk to axi_clk, 48 ps back)."
puts $out "An endpoint fails when its hold slack is under $margin ps. skew = capture latency + CRPR - launch latency;"
puts $out "cause skew when slack + skew reaches $margin ps, else a fixed requirement."
puts $out ""
puts $out "New hold buffers: [dict size $buffers] ($::env(HOLD_LOG) reports $expected inserted)"
puts $out "Other new cells: [llength $other_new] ([join $other_new {, }]); cells removed: $removed"
puts $out "Endpoints under the margin before the repair: [dict size $failing], of them served by no new buffer:\
  [llength $unserved] [join $unserved {, }]"
puts $out "Endpoints served by the new buffers: [dict size $results]"
puts $out ""
puts $out "Hold buffers in [file tail $::env(ODB_AFTER)] by the stage that inserted them"
dict for {stage value} $stage_count { puts $out [format "  %-28s %6d" $stage $value] }
puts $out ""
cross_table $out buffer "Buffers by class and cause (of each buffer's worst endpoint)"
cross_table $out endpoint "Endpoints served by class and cause"
cross_table $out unit "Buffers by unit of the worst endpoint and cause"
puts $out "Buffers by the corner at which the worst endpoint failed"
foreach corner [keys_of corner 1] { puts $out [format "  %-10s %6d" $corner [dict get $tables "corner\t$corner"]] }
puts $out ""
puts $out "Endpoints served (ps)"
puts $out [format "  %-7s %-26s %-24s %7s %7s %7s %6s %7s %6s %5s %-7s %s" slack class cause launch capture \
  crpr skew hold uncert corner clocks endpoint]
foreach endpoint [lsort $endpoints] {
  dict with results $endpoint {
    puts $out [format "  %7.1f %-26s %-24s %7.1f %7.1f %7.1f %6.1f %7.1f %6.1f %5s %-7s %s from %s" $slack $class $cause \
      $launch $capture $crpr $skew $hold $uncertainty $corner "$launch_clock>$capture_clock" $endpoint $start]
  }
}
puts $out ""
puts $out "Buffers (slack and skew of the worst endpoint, ps)"
puts $out [format "%-48s %-18s %4s  %-26s %-24s %-7s %7s %7s  %s" buffer cell ends class cause failed slack skew endpoint]
foreach line [lsort $buffer_lines] { puts $out $line }
close $out
puts "hold_buffers: wrote $::env(OUT)"
