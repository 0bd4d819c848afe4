# Stand-alone constraints read on the netlist

set design $::env(DESIGN)
set sdc $::env(SDC)
set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tolerance 0.05

proc fail {message} {
  puts "handoff_sdc: FAIL $message"
  exit 1
}

# Check that the file stands alone
foreach path [list $sdc [file rootname $sdc].figures $::env(NETLIST) $::env(SPEF)] {
  if {![file readable $path]} { fail "$path is missing" }
}
set source [open $sdc]
set text [read $source]
close $source
if {[regexp -line {^\s*source\s} $text] || [string first at_mean_arrival $text] >= 0} {
  fail "$sdc sources another file or resolves its budgets on reading"
}

# Read the netlist at the writer's corner
set process [dict get {slow SS fast FF} [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]]
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform_lib/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] { read_liberty $lib }
}
read_liberty $platform_lib/fakeram_256x64.lib
read_liberty $platform_lib/fakeram7_256x32.lib
if {$design eq "tpa_dual"} {
  read_liberty -max $::env(BLOCK_LIB_SETUP)
  read_liberty -min $::env(BLOCK_LIB_HOLD)
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
if {[info commands at_mean_arrival] ne ""} { fail "the session already knows at_mean_arrival" }
read_sdc $sdc
read_spef $::env(SPEF)

# Find the writer's slacks again
set figures [open [file rootname $sdc].figures]
set compared 0
set worst 0.0
foreach line [split [read $figures] \n] {
  if {$line eq ""} continue
  switch -regexp -matchvar match -- $line {
    {^(setup|hold) (wns|tns) (\S+)$} {
      lassign $match -> check kind expected
      set side [expr {$check eq "setup" ? "max" : "min"}]
      set found [expr {$kind eq "wns" ? [worst_slack -$side] : [total_negative_slack -$side]}]
    }
    {^(setup|hold) endpoint (\S+) (\S+)$} {
      lassign $match -> check endpoint expected
      set side [expr {$check eq "setup" ? "max" : "min"}]
      set pins [get_pins -quiet $endpoint]
      if {$pins eq ""} { set pins [get_ports -quiet $endpoint] }
      if {[llength $pins] != 1} { set pins "" }
      if {$pins eq ""} { fail "endpoint $endpoint is not in $::env(NETLIST)" }
      set found [get_property [lindex [find_timing_paths -to $pins -path_delay $side] 0] slack]
    }
    default { fail "unparsed line in [file rootname $sdc].figures: $line" }
  }
  set difference [expr {abs($found - $expected)}]
  set worst [expr {max($worst, $difference)}]
  if {$difference > $tolerance} {
    fail [format "%s: %.4f ps on the netlist, %.4f ps on the database" $line $found $expected]
  }
  incr compared
}
close $figures
if {$compared < 4} { fail "only $compared figures to compare" }
puts [format "handoff_sdc: %s read alone, %d slacks within %.4f ps of the database session's" $sdc $compared $worst]
