# Flat timing of the dual top

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set instances {u_channel0 u_channel1}
set with_spef [expr {![info exists ::env(FLAT_DEVELOPMENT_NO_SPEF)] || $::env(FLAT_DEVELOPMENT_NO_SPEF) ne "1"}]

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc need {path what} {
  if {![file readable $path]} { fail "$what $path is missing" }
}

# Check the inputs first
set top_netlist $::env(FLAT_TOP_NETLIST)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set constraints_dir $project_dir/flow/constraints
if {[info exists ::env(FLAT_CONSTRAINTS)]} { set constraints_dir $::env(FLAT_CONSTRAINTS) }
set sdc $constraints_dir/tpa_dual_$mode.sdc
need $top_netlist "top netlist"
need $block_netlist "block netlist"
need $sdc "constraints of mode $mode"
if {$with_spef} {
  set flat_spef $::env(FLAT_SPEF)
  need $flat_spef "flat parasitics"
}
puts "flat_timing: mode $mode, corner $corner, constraints $sdc"

# Read the corner's libraries
set libraries {}
foreach vt {LVT SLVT} {
  set libraries [concat $libraries [lsort [glob -nocomplain $platform_lib/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]]]
}
if {[llength $libraries] < 10} { fail "only [llength $libraries] cell libraries found for corner $corner" }
lappend libraries $platform_lib/fakeram_256x64.lib $platform_lib/fakeram7_256x32.lib
foreach library $libraries {
  read_liberty $library
}

# Link the top over the block's netlist
read_verilog $block_netlist
read_verilog $top_netlist
link_design tpa_dual
puts "flat_timing: linked [llength [get_cells -hierarchical *]] instances"

# Read the joined parasitics of both levels
if {$with_spef} {
  puts "flat_timing: reading $flat_spef"
  read_spef $flat_spef
} else {
  puts "flat_timing: DEVELOPMENT RUN without parasitics, the figures are no result"
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc

# Free scan_en in shift
# A clock gate whose test enable is held at 1 passes no clock edge in the timer, so
# the shift mode's constant would leave every gated register untimed. With scan_en
# free the timer clocks them and checks both the scan and the functional data paths
# at the shift period, which includes every shift path.
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Read the parasitics again
# The port loads that the SDC sets after the first read_spef are not timed until
# the parasitics of their nets are read once more.
if {$with_spef} {
  read_spef $flat_spef
}

# Count the port budgets from the top's own registers
# The SDC's at_mean_arrival averages over every register in the session, which flat
# takes in both instances, where the clock arrives earlier than at the top's own
# registers. Set each port delay that has a reference pin again, with the SDC's
# values, against the top's register nearest the mean of the top's registers alone.
# That is the register of the top's own sign-off, where the instances are macros.
proc clock_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc top_reference {clock instances} {
  set ranked {}
  set total 0.0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $instances} continue
    set latency [clock_latency $pin]
    lappend ranked [list $latency $name]
    set total [expr {$total + $latency}]
  }
  if {[llength $ranked] == 0} { fail "no register of the top is clocked by $clock" }
  set mean [expr {$total / [llength $ranked]}]
  set nearest {}
  foreach entry [lsort -index 1 $ranked] {
    set offset [expr {abs([lindex $entry 0] - $mean)}]
    if {![llength $nearest] || $offset < [lindex $nearest 0]} {
      set nearest [list $offset {*}$entry]
    }
  }
  lassign $nearest offset latency name
  return [list $name $latency $mean [llength $ranked]]
}

set read_sdc_file $report_dir/${mode}_$corner.read.sdc
write_sdc $read_sdc_file
set source [open $read_sdc_file]
set written [split [read $source] "\n"]
close $source
set budget_lines {}
set references [dict create]
set moved [dict create]
set reference_pattern {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*(-reference_pin \[get_pins \{([^\}]*)\}\])}
foreach line $written {
  if {![regexp $reference_pattern $line -> clock reference old_pin]} continue
  if {![dict exists $references $clock]} {
    lassign [top_reference $clock $instances] pin latency mean count
    set old_latency [clock_latency [get_pins $old_pin]]
    puts [format "flat_timing: %s budgets from %s (%.1f ps), nearest the mean of the top's %d registers (%.1f ps), in place of %s (%.1f ps)" \
      $clock $pin $latency $count $mean $old_pin $old_latency]
    dict set references $clock $pin
  }
  set line [string map [list $reference "-reference_pin \[get_pins \{[dict get $references $clock]\}\]"] $line]
  eval $line
  lappend budget_lines $line
  dict incr moved $clock
}
if {[llength $budget_lines] == 0} { fail "no port delay with a reference pin in $read_sdc_file" }
dict for {clock count} $moved {
  puts "flat_timing: $count port delays on $clock set again"
}

# Give scan_en the budget of the scan inputs
# Freed in shift, scan_en reaches the scan enable pin of every scan flop and clock
# gate, and without a launch these count as unconstrained. The tester drives it with
# the scan inputs, so it takes the delays of scan_in[0] against clk. Its pins on
# axi_clk are then timed across the clocks, with the crossing's uncertainty.
if {$mode eq "scan_shift"} {
  set scan_enable_lines 0
  foreach line $budget_lines {
    if {[string first "\[get_ports {scan_in\[0\]}\]" $line] < 0} continue
    eval [string map [list "\[get_ports {scan_in\[0\]}\]" "\[get_ports {scan_en}\]"] $line]
    incr scan_enable_lines
  }
  if {$scan_enable_lines == 0} { fail "scan_in\[0\] has no budget to give scan_en" }
  puts "flat_timing: scan_en takes the $scan_enable_lines delays of scan_in\[0\]"
}
write_sdc $report_dir/${mode}_$corner.timed.sdc

# Count loaded drivers without full parasitics in each level
# A driver whose output reaches no load is set aside, because it has no net to
# annotate. These are the tree builder's dummy loads (clkload*), tie cells left
# without a load, and drivers of nets that no cell reads.
proc has_load {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin in {"" NULL}} { fail "annotation report names $pin_name, which the design does not hold" }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

set annotation_file $report_dir/${mode}_$corner.annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_file
set counts [dict create top 0 u_channel0 0 u_channel1 0]
set unloaded 0
set listed [dict create]
set seen [dict create none 0 partial 0]
set section ""
set source [open $annotation_file]
foreach line [split [read $source] "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> number partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    dict set listed $section $number
    continue
  }
  if {[string trim $line] eq ""} continue

  # Skip the loads listed under a partially annotated driver
  if {[string match "  *" $line]} {
    if {$section ne "partial"} { fail "unexpected line in $annotation_file: $line" }
    continue
  }
  if {![regexp {^ (\S+)$} $line -> driver]} { fail "unexpected line in $annotation_file: $line" }
  if {$section eq ""} { fail "driver before any heading in $annotation_file: $line" }
  dict incr seen $section
  if {$section eq "none" && ![has_load $driver]} {
    incr unloaded
    continue
  }
  set level top
  foreach instance $instances {
    if {[string match "$instance/*" $driver]} { set level $instance }
  }
  dict incr counts $level
}
close $source

# Check that every listed driver was read
foreach section {none partial} {
  if {![dict exists $listed $section] || [dict get $listed $section] != [dict get $seen $section]} {
    fail "cannot read $annotation_file"
  }
}
set faults {}
set unannotated 0
dict for {level count} $counts {
  puts "flat_timing: $level has $count loaded drivers without full parasitics"
  incr unannotated $count
}
puts "flat_timing: $unloaded drivers without a load set aside"
puts "flat_timing: RESULT $mode $corner unannotated $unannotated"
if {$with_spef && $unannotated > 0} {
  lappend faults "$unannotated loaded drivers without full parasitics, listed in $annotation_file"
}

# Find unconstrained endpoints
set setup_file $report_dir/${mode}_$corner.check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_file
set source [open $setup_file]
set unconstrained [regexp -all -line {^\s+\S+$} [read $source]]
close $source
puts "flat_timing: $unconstrained unconstrained endpoints"
puts "flat_timing: RESULT $mode $corner unconstrained $unconstrained"
if {$unconstrained > 0} {
  lappend faults "$unconstrained unconstrained endpoints, listed in $setup_file"
}

# Report setup and hold
foreach {check side} {setup max hold min} {
  set wns [format %.1f [worst_slack -$side]]
  set tns [format %.1f [total_negative_slack -$side]]
  puts "flat_timing: RESULT $mode $corner $check WNS $wns ps TNS $tns ps"
  if {$wns < 0} {
    lappend faults "$check slack $wns ps"
  }
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    > $report_dir/${mode}_$corner.$check.rpt
  report_checks -path_delay $side -slack_max 0 -group_path_count 100000 -format summary \
    > $report_dir/${mode}_$corner.$check.violators.rpt
}

if {[llength $faults] > 0} {
  fail [join $faults ", "]
}
if {!$with_spef} {
  puts "flat_timing: DEVELOPMENT RUN, parasitics were not read"
  exit 3
}
puts "flat_timing: PASS $mode $corner"
