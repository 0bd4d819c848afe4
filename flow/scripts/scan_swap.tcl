# Scan flop swap

# scan_replace fails on this kit, so each DFFHQN is replaced by the SDFH of the same
# drive through the database. Both have only QN and the same function with SE low.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the reset synchronizers
# Their registers stay plain flops, since a synchronizer stage must not be scanned.
set synchronizers {}
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*\\?tpa_reset_sync\S*\s+(\S+)\s*\(} $line -> name]} {
    lappend synchronizers $name
  }
}
close $netlist
if {[llength $synchronizers] == 0} {
  error "no tpa_reset_sync instance found in $::env(NETLIST)"
}

# Swap every other flop
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} continue
  set name [$inst getName]
  if {[lsearch -exact $synchronizers [lindex [split $name /] 0]] >= 0} {
    incr kept
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "tpa: $swapped flops swapped for scan flops, $kept synchronizer flops kept in [join $synchronizers {, }]"
