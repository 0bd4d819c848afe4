# End each scan chain on a register near its clock's mean arrival
#
# A chain's last flop drives its scan_out port, so it is one of the port registers,
# whose clock arrival sign-off holds within 50 ps of the mean arrival of the clock's
# registers. The chains are stitched by location before the tree exists, and a
# chain can end on a flop behind a clock gate, whose group the routed tree clocks
# late. Once the tree is built, a chain whose last flop is gated, or whose arrival
# lies more than scan_end_reach from the mean at either corner, ends instead on the
# nearest flop of the same clock that is on the free register tree and within that
# reach. That flop leaves its place in its chain, its neighbours are joined, and it
# follows the old last flop. Every flop stays scanned and every stage inverts, so
# only the lengths of the two chains change, by one each, and with them the
# polarity at their scan_out ports.
#
# Sourced by cts.tcl after the constraints are read with the tree built. Needs the
# block, run_dir, and the procedures of util.tcl.

set scan_end_reach 10.0

# The clock gate, if any, between a register and its clock port
proc scan_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { error "clock of [$inst getName] ends in an unconnected pin" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set driver_inst [$driver getInst]
    if {[string match ICG* [[$driver_inst getMaster] getName]]} { return 1 }
    set input ""
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} { lappend input $iterm }
    }
    if {[llength $input] != 1} { error "clock of [$inst getName] passes through [$driver_inst getName]" }
    set net [[lindex $input 0] getNet]
  }
  error "clock of [$inst getName] is too deep"
}

# Scan inputs and scan_out ports that a net reaches through buffers
# Each entry is {kind target entry}: kind si or out, the SI pin or the port, and the
# pin or port on this net through which it is reached.
proc scan_reach {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list si $iterm $iterm]
    } elseif {[string match BUF* $master]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      foreach entry [scan_reach [$output getNet]] {
        lappend found [list [lindex $entry 0] [lindex $entry 1] $iterm]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { lappend found [list out $bterm $bterm] }
  }
  return $found
}

# Walk a chain from its scan_in port
# Returns {flops entries out_entry}: the flops in order, for each flop the pin or
# port on its predecessor's net through which its SI is reached, and the pin or port
# on the last flop's QN net through which scan_out is reached.
proc scan_walk {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { error "no port scan_in\[$chain\]" }
  set net [$port getNet]
  set flops {}
  set entries {}
  while 1 {
    if {$net eq "NULL"} { error "chain $chain breaks after [llength $flops] flops" }
    set reach [scan_reach $net]
    if {[llength $reach] != 1} {
      error "chain $chain: net [$net getName] reaches [llength $reach] scan inputs or ports, not one"
    }
    lassign [lindex $reach 0] kind target entry
    if {$kind eq "out"} {
      if {[$target getName] ne "scan_out\[$chain\]"} {
        error "chain $chain ends at [$target getName]"
      }
      return [list $flops $entries $entry]
    }
    set flop [$target getInst]
    if {[llength $flops] > 100000} { error "chain $chain does not end" }
    lappend flops $flop
    lappend entries $entry
    set net [[$flop findITerm QN] getNet]
  }
}

# Move a pin or port to another net
proc scan_move {object net} {
  $object disconnect
  $object connect $net
}

# Clock arrivals of every register, midway between early and late, by corner
set scan_end_measures [dict create]
foreach clock {clk axi_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] == 0} { error "no clock arrivals for $clock: the tree is not propagated" }
  set by_inst [dict create]
  dict for {pin corners} $pins {
    dict set by_inst [string map {\\ ""} [get_full_name [$pin instance]]] $corners
  }
  dict set scan_end_measures $clock [list $by_inst $means]
}

# Largest distance of a register's arrival from its clock's mean, over the corners, in ps
proc scan_offset {clock inst} {
  global scan_end_measures
  lassign [dict get $scan_end_measures $clock] by_inst means
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $by_inst $name]} { error "no clock arrival for $name" }
  set offset 0.0
  dict for {corner time} [dict get $by_inst $name] {
    set offset [expr {max($offset, abs([sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]))}]
  }
  return $offset
}

set chain_lines {}
set record_file [open $run_dir/scan_chains.txt]
foreach line [split [string trim [read $record_file]] \n] {
  lappend chain_lines [split [string trim $line]]
}
close $record_file
foreach line $chain_lines {
  lassign $line chain clock length
  if {[llength [lindex [scan_walk $chain] 0]] != $length} {
    error "chain $chain holds [llength [lindex [scan_walk $chain] 0]] flops, the stitch recorded $length"
  }
}

set scan_ends_moved 0
foreach line $chain_lines {
  lassign $line chain clock
  lassign [scan_walk $chain] flops entries out_entry
  set last [lindex $flops end]
  set last_offset [scan_offset $clock $last]
  set last_gated [scan_gated $last]
  if {!$last_gated && $last_offset <= $scan_end_reach} {
    puts [format "tpa: chain %s ends on %s, free, %.1f ps from the mean" $chain [$last getName] $last_offset]
    continue
  }

  # Choose the nearest free flop of the clock within reach
  # Any chain of the same clock may give it up, since three quarters of the clk
  # registers sit behind gates and a chain laid over gated units may hold no free
  # flop. Its SI and its successor's SI must hang straight on their nets, so that
  # moving them leaves no buffer without a load, and no chain's last flop is taken.
  # A reset synchronizer's flops are left out, since a chain may not end on a
  # synchronizer's first stage.
  lassign [$last getLocation] last_x last_y
  set best ""
  foreach other $chain_lines {
    lassign $other other_chain other_clock
    if {$other_clock ne $clock} continue
    lassign [scan_walk $other_chain] other_flops other_entries
    for {set index 0} {$index < [llength $other_flops] - 1} {incr index} {
      set flop [lindex $other_flops $index]
      if {[string match {u_reset_*} [$flop getName]]} continue
      if {[lindex $other_entries $index] ne [$flop findITerm SI]} continue
      set next [lindex $other_flops [expr {$index + 1}]]
      if {[lindex $other_entries [expr {$index + 1}]] ne [$next findITerm SI]} continue
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best ne "" && $distance >= $best_distance} continue
      if {[scan_gated $flop]} continue
      set offset [scan_offset $clock $flop]
      if {$offset > $scan_end_reach} continue
      set best $flop
      set best_next $next
      set best_chain $other_chain
      set best_distance $distance
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    error [format "chain %s ends on %s (%s, %.1f ps from the mean) and %s has no free flop within %.1f ps" \
      $chain [$last getName] [expr {$last_gated ? "gated" : "free"}] $last_offset $clock $scan_end_reach]
  }

  # Take the flop out of its place and hang it after the last one
  set si [$best findITerm SI]
  set before [$si getNet]
  scan_move [$best_next findITerm SI] $before
  scan_move $si [[$last findITerm QN] getNet]
  scan_move $out_entry [[$best findITerm QN] getNet]

  if {[lindex [scan_walk $chain] 0 end] ne $best} {
    error "chain $chain did not end on [$best getName] after the move"
  }
  puts [format "tpa: chain %s ended on %s (%s, %.1f ps from the mean), now on %s of chain %s (free, %.1f ps), %.1f um from it" \
    $chain [$last getName] [expr {$last_gated ? "gated" : "free"}] $last_offset [$best getName] $best_chain \
    $best_offset [um $best_distance]]
  incr scan_ends_moved
}

# Record the chains as they now stand
set record_file [open $run_dir/scan_chains.txt w]
foreach line $chain_lines {
  lassign $line chain clock
  set flops [lindex [scan_walk $chain] 0]
  puts $record_file [join [list $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]] " "]
  puts "tpa: chain $chain on $clock, [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $record_file
set figures [open $run_dir/figures.txt a]
puts $figures "cts scan_ends_moved $scan_ends_moved"
close $figures
puts "tpa: $scan_ends_moved chains end on another flop"
