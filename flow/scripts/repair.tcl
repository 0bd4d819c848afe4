# Timing repair

source [file join [file dirname [info script]] open.tcl]
open_stage $run_dir/3_place.odb
set block [ord::get_db_block]

# Give every constant input its own tie cell
# Synthesis leaves one tie cell a constant, and one of them drove 702 gate inputs
# across the block with a 3 ns slew.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout $library/$cell/$port
}
set tie_cells 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} { incr tie_cells }
}

# Buffer every input at its port
# Each input other than a clock then drives one buffer alone. buffer_ports would
# skip scan_en and test_mode, which stand under case analysis.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name in {clk axi_clk}} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net [get_nets $name] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name port_buffer_$port_buffers
  incr port_buffers
}
# Buffer every output at its port
# The port then has one known driver alone, also where the net's driver feeds logic
# inside the block, such as the last flop of a scan chain. The top's host-interface
# buses run about 165 um of M7 from these ports, so the buffer is sized for that.
set output_buffer BUFx8_ASAP7_75t_L
set before [llength [$block getInsts]]
buffer_ports -outputs -buffer_cell $output_buffer

# Buffer the constant outputs too
# buffer_ports leaves an output alone where a tie cell drives it.
proc port_buffered {bterm} {
  global output_buffer
  set net [$bterm getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  return [expr {[llength $drivers] == 1 && [llength [$net getITerms]] == 1
    && [[[lindex $drivers 0] getMaster] getName] eq $output_buffer}]
}
set constant_outputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [port_buffered $bterm]} continue
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net [get_nets [[$bterm getNet] getName]] -buffer_cell $output_buffer \
    -location [list $x $y] -buffer_name constant_output_buffer_$constant_outputs \
    -net_name constant_output_$constant_outputs
  incr constant_outputs
}
set output_buffers [expr {[llength [$block getInsts]] - $before}]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {![port_buffered $bterm]} {
    error "output [$bterm getName] is not driven by one port buffer alone"
  }
}

puts "tpa: repair tie_cells $tie_cells port_buffers $port_buffers output_buffers $output_buffers"
set figures [open $run_dir/figures.txt a]
puts $figures "repair tie_cells $tie_cells"
puts $figures "repair port_buffers $port_buffers"
puts $figures "repair output_buffers $output_buffers"
close $figures

# Repair slew, capacitance and fanout
# The resizer leaves a net under case analysis alone, so scan_en is freed while the
# design rules are repaired, to have its tree buffered like any other net.
# Slew and capacitance are repaired with a margin of 10%, since the placement's
# wire estimate reads below the extracted route: one 215 um test_mode net missed
# the 320 ps limit by 2.7 ps at sign-off after a repair without margin.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# Repair setup
repair_timing -setup -repair_tns 100

# Connect the new buffers' supplies
global_connect

# Report repaired timing
estimate_parasitics -placement
report_stage repair
write_db $run_dir/4_repair.odb
