# Clock pin load of the views

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set run_dir $::env(RUN_DIR)
source $flow_dir/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set views_dir $run_dir/views
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# Read the corner's libraries and the routed block
foreach vt $corner_vts {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_db $run_dir/final.odb
read_sdc $flow_dir/constraints/tpa_views.sdc
read_spef $views_dir/tpa.spef

# Drivers and slews that a top can put at a clock pin
# A view lumps the pin's net into the pin's capacitance, so a top's driver sees the
# whole load at once, where flat timing reads the block's clock wire behind the pin.
# The difference is timed here for the buffers a top would use.
set drivers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set driver_slews {10 20 40 80}
set clocks {clk axi_clk}
set out [open $run_dir/tpa_${corner}_clock_pin_load.txt w]

# Time the rising edge at every register through the distributed wire
proc register_span {clock} {
  set early {}
  set late {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set value [get_property $pin arrival_min_rise]
    if {[string is double -strict $value] && abs($value) < 1e20} { lappend early $value }
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e20} { lappend late $value }
  }
  if {![llength $early] || ![llength $late]} { error "tpa: clock pin load: no arrival of $clock at a register" }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

foreach clock $clocks {
  foreach driver $drivers {
    foreach slew $driver_slews {
      set_driving_cell -lib_cell $driver -pin Y -input_transition_rise $slew -input_transition_fall $slew \
        [get_ports $clock]
      lassign [register_span $clock] early late
      puts $out [format "flat %s %s %s min %.5f" $clock $driver $slew $early]
      puts $out [format "flat %s %s %s max %.5f" $clock $driver $slew $late]
    }
  }
  puts "tpa: clock pin load $corner $clock timed flat"
}

# Least pin capacitance behind each data input, without the block's wire
# The model gives an input the capacitance of its whole net. A top's driver of the
# input also drives paths of the top's own, and a larger load makes them later, which
# flatters their hold slack. Flat timing reads the block's wire behind the pin, whose
# resistance hides part of it, so the hold view gives the input only the least
# capacitance of the pins on its net (derate_liberty.py).
set block [ord::get_db_block]
set inputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set port [$bterm getName]
  if {[lsearch -exact $clocks $port] >= 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "tpa: clock pin load: input $port has no net" }
  sta::with_output_to_variable report [list report_net -digits 5 [$net getName]]
  if {![regexp {Pin capacitance: ([0-9.]+)(-[0-9.]+)?} $report -> least]} {
    error "tpa: clock pin load: no pin capacitance in the report of input $port: $report"
  }
  puts $out [format "input %s %.5f" $port $least]
  incr inputs
}
if {$inputs == 0} { error "tpa: clock pin load: no data input" }
puts "tpa: clock pin load $corner least pin capacitance of $inputs inputs"

# Lump each clock net into the capacitance that the views give its pin
# A SPEF net of one node replaces the routed one, so the driver sees the views' load.
set model [open $run_dir/tpa_${corner}_model.lib]
set model_text [read $model]
close $model
set lumped_spef $run_dir/tpa_${corner}_clock_pins.spef
set spef [open $lumped_spef w]
puts $spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"tpa\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"clock_pin_load.tcl\"\n*VERSION \"1.0\""
puts $spef "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n*PORTS"
foreach clock $clocks { puts $spef "$clock I" }
set loads {}
foreach clock $clocks {
  set pattern [format {pin\("%s"\) \{\s*direction : input;\s*clock : true;\s*capacitance : ([0-9.]+);} $clock]
  if {![regexp $pattern $model_text -> capacitance]} {
    error "tpa: clock pin load: the model gives no capacitance for $clock"
  }
  set net [get_nets $clock]
  puts $spef "\n*D_NET $clock $capacitance\n*CONN\n*P $clock I"
  foreach pin [get_pins -of_objects $net] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set master [get_property [get_cells $instance] ref_name]
    puts $spef "*I [string map {/ :} $name] I *D $master"
    dict lappend loads $clock $pin
  }
  puts $spef "*CAP\n1 $clock $capacitance\n*END"
  puts [format "tpa: clock pin load %s %s lumped to %.3f fF" $corner $clock $capacitance]
}
close $spef
read_spef $lumped_spef

# Time the driver into the lumped load
# With no resistance behind the pin, every load of the net sees the driver's output.
foreach clock $clocks {
  set pin [lindex [dict get $loads $clock] 0]
  foreach driver $drivers {
    foreach slew $driver_slews {
      set_driving_cell -lib_cell $driver -pin Y -input_transition_rise $slew -input_transition_fall $slew \
        [get_ports $clock]
      foreach side {min max} {
        puts $out [format "lumped %s %s %s %s %.5f %.5f" $clock $driver $slew $side \
          [get_property $pin arrival_${side}_rise] [get_property $pin slew_${side}_rise]]
      }
    }
  }
}
close $out
puts "tpa: clock pin load $corner wrote $run_dir/tpa_${corner}_clock_pin_load.txt"
