# Dual top clock trees

set stage_corners {slow fast}
source [file join [file dirname [info script]] open.tcl]
read_stage $run_dir/3_place.odb
set block [ord::get_db_block]

# Take the instances' clock pins off the nets
# The tree builder would give them a macro tree of its own. They are hung on the
# ports once the register trees are built.
foreach name $::instance_pins {
  lassign [split $name /] inst_name pin_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}

# Build the register trees
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets
report_clock_properties

# Split clk's leaves
# clk has too few registers for the tree builder to cluster them, so its H-tree
# leaves drive the registers straight. Those stand in rows along the edges, and one
# leaf took up to 13 of them over 65 x 81 um, whose routed wire gave 277 ps of slew
# at TT. Each leaf's registers are cut in halves across their longer side until a
# group holds at most cluster_size of them within cluster_diameter, and each group
# gets a buffer of its own, so that every register stands one level deeper.
proc split_leaf {net loads} {
  global clock_buffer cluster_size cluster_diameter
  set block [ord::get_db_block]
  set groups [list $loads]
  set done {}
  while {[llength $groups] > 0} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    set points {}
    foreach iterm $group {
      set box [$iterm getBBox]
      lappend points [list [um [$box xCenter]] [um [$box yCenter]] $iterm]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] <= $cluster_size && $width + $height <= $cluster_diameter} {
      lappend done [list [expr {[tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2}] \
                         [expr {[tcl::mathfunc::max {*}$ys] / 2 + [tcl::mathfunc::min {*}$ys] / 2}] $group]
      continue
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lmap p [lrange $sorted 0 [expr {$half - 1}]] {lindex $p 2}]
    lappend groups [lmap p [lrange $sorted $half end] {lindex $p 2}]
  }
  set count 0
  foreach entry $done {
    lassign $entry x y group
    set name [string map {clknet_ clkleaf_} [$net getName]]_$count
    set inst [buffer_loads $net $group $clock_buffer $name $x $y]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    incr count
  }
  return $count
}
set leaves 0
set groups 0
foreach net [$block getNets] {
  if {![string match clknet_*_clk [$net getName]] || [string match *_axi_clk [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} continue
  incr leaves
  incr groups [split_leaf $net $loads]
}
puts "tpa_dual: clk's $leaves leaves split into $groups register groups"

# Hang each instance pin on its port through a driver of its own
# The driver stands at the port, and the long wire up to the pin is repeated.
foreach name $::instance_pins {
  lassign [split $name /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  buffer_loads [$block findNet $pin_name] [list $iterm] $clock_buffer ${inst_name}_${pin_name}_driver \
    {*}[port_inside $pin_name]
}
# Drive each register tree from its port through a driver of its own
# The tree's root stands in the channel, so the wire up to it crosses u_channel0
# on M7 with no room for a repeater. The delay buffers that balance the tree are
# put ahead of this driver, at the port, and never drive that wire themselves.
foreach clock {clk axi_clk} {
  set net [$block findNet $clock]
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match u_channel*_driver [[$iterm getInst] getName]]} {
      lappend roots $iterm
    }
  }
  buffer_loads $net $roots $clock_buffer ${clock}_register_driver {*}[port_inside $clock]
}
repair_clock_nets
set ::clock_tree_built 1
estimate_parasitics -placement

# Balance the instance pins and the top's registers
balance_clocks placement cts

# Follow the tree in the port budgets
read_sdc $project_dir/flow/constraints/tpa_dual_func.sdc
estimate_parasitics -placement
report_stage cts_built

# Repair setup, then hold at both corners
# scan_en is freed, so that the shift paths between the top's flops get hold
# buffers too.
repair_timing -setup -repair_tns 100
# Hold buffers at an instance's pins land inside its outline and legalizing moves
# them tens of um, so hold is repaired once more after the first legalization.
# The input ports' delays hang on a reference register 600 ps down the tree, and the
# derates on that path cost their hold about 60 ps, with no common path credited.
# The kit's hold buffers (HB*), barred for placement elsewhere, give that delay in a
# few cells, and the default buffer budget of a fifth of the cells is lifted.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*]
foreach round {1 2} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 100
  detailed_placement
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_en]

# Legalize
optimize_mirroring
global_connect
check_placement -verbose

# Report the trees' timing
estimate_parasitics -placement
report_stage cts
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
write_db $run_dir/4_cts.odb
