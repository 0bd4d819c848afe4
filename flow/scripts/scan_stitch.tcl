# Scan chain stitching

set block [ord::get_db_block]

# Trace a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { lappend inputs $candidate }
      }
      if {[llength $inputs] != 1} { error "clock of [[$iterm getInst] getName] passes through [$inst getName]" }
      set iterm [lindex $inputs 0]
    }
  }
  error "clock of [[$iterm getInst] getName] is too deep"
}

# Order flops by nearest neighbour from a start point
# Flops are binned on a 5 um grid, and rings of bins are searched outwards until no
# nearer flop can remain.
proc nearest_tour {flops x y} {
  set bin [dbu 5.0]
  set bins [dict create]
  foreach flop $flops {
    set location [$flop getLocation]
    dict lappend bins "[expr {[lindex $location 0] / $bin}],[expr {[lindex $location 1] / $bin}]" $flop
  }
  set tour {}
  set remaining [llength $flops]
  while {$remaining > 0} {
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    set best ""
    set best_distance 0
    for {set ring 0} {$best eq "" || $best_distance > ($ring - 1) * $bin} {incr ring} {
      set keys {}
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        lappend keys "$i,[expr {$row - $ring}]"
        if {$ring > 0} { lappend keys "$i,[expr {$row + $ring}]" }
      }
      for {set j [expr {$row - $ring + 1}]} {$j < $row + $ring} {incr j} {
        lappend keys "[expr {$column - $ring}],$j" "[expr {$column + $ring}],$j"
      }
      foreach key $keys {
        if {![dict exists $bins $key]} continue
        foreach flop [dict get $bins $key] {
          lassign [$flop getLocation] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
            set best_key $key
          }
        }
      }
    }
    set members [dict get $bins $best_key]
    set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    if {[llength $members] == 0} {
      dict unset bins $best_key
    } else {
      dict set bins $best_key $members
    }
    lappend tour $best
    lassign [$best getLocation] x y
    incr remaining -1
  }
  return $tour
}

# Sort scan flops by clock domain
set domains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} { error "[$inst getName] is clocked from $port" }
  dict lappend domains $port $inst
}

# Share the chains out
# axi_clk takes the chains listed in the settings and clk the rest, each domain's
# tour cut into runs of equal length.
set chains [dict create]
set core_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain ni $axi_chains} { lappend core_chains $chain }
}
foreach {clock numbers} [list clk $core_chains axi_clk $axi_chains] {
  set start [[lindex [[$block findBTerm "scan_in\[[lindex $numbers 0]\]"] getBPins] 0] getBBox]
  set tour [nearest_tour [dict get $domains $clock] [$start xCenter] [$start yCenter]]
  set count [llength $numbers]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $tour] / $count}]
    set last [expr {($index + 1) * [llength $tour] / $count - 1}]
    dict set chains [lindex $numbers $index] [list $clock [lrange $tour $first $last]]
  }
}

# Stitch each chain
# The RTL ties scan_out low, so each scan_out port leaves its tie net for the
# last QN of its chain. SDFH has no Q, so every chain inverts at each stage.
set record [open $run_dir/scan_chains.txt w]
dict for {chain entry} $chains {
  lassign $entry clock flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  puts "tpa: chain $chain on $clock, [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  puts $record "$chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $record
