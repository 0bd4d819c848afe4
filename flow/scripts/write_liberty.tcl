# Setup and hold views at one corner

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set run_dir $::env(RUN_DIR)
source $flow_dir/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
set views_dir $run_dir/views
set stage_start [clock seconds]

# Hold the views' derates to the block's sign-off constraints
# Both SDCs give the same set_timing_derate lines, macro loop included.
proc derate_lines {file} {
  set f [open $file]
  set lines {}
  foreach line [split [read $f] \n] {
    set line [string trim $line]
    if {[regexp {^(set_timing_derate|foreach macro )} $line]} { lappend lines $line }
  }
  close $f
  return $lines
}
set views_derates [derate_lines $flow_dir/constraints/tpa_views.sdc]
set signoff_derates [derate_lines $flow_dir/constraints/tpa_func.sdc]
if {[llength $views_derates] == 0 || $views_derates ne $signoff_derates} {
  error "tpa: views: the derates of tpa_views.sdc ($views_derates) differ from tpa_func.sdc's ($signoff_derates)"
}
puts "tpa: views derates [llength $views_derates] lines, as in tpa_func.sdc"

# Read the corner's libraries alone
# With both corners loaded, write_timing_model gives the fast view the slow
# corner's clock-to-output, which would hide hold misses at the top. The SRAMs
# have a typical view only, and it serves every corner.
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt $corner_vts {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib

# Read the routed block
read_db $run_dir/final.odb
read_sdc $flow_dir/constraints/tpa_views.sdc
read_spef $views_dir/tpa.spef

# Report the mean insertion delay
source /opt/signoff/sdc.tcl
foreach clock {clk axi_clk} {
  puts [format "tpa: views %s mean insertion delay %s %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}

# Write the model
# write_timing_model sets the derates aside and times every port at an ideal slew. It
# keeps the worst margin of each check, only the latest path from a clock to an output,
# and scalars for the margins and the insertion delay. The model goes beside the run,
# and both views are written from it below.
set model_lib $run_dir/tpa_${corner}_model.lib
write_timing_model -library_name tpa_$corner -cell_name tpa $model_lib

# Ports and slews of the tables
# The pin slews span what a top can bring to the pins, on the kit's own table points.
# A top's slew between two points is interpolated, and one beyond the last is
# extrapolated.
set data_slews {5 10 20 40 80 160 320}
set clock_slews {5 10 20 40 80 160}
set clock_ports [get_ports {clk axi_clk}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {test_mode scan_en}} { lappend inputs $port }
}
set outputs [all_outputs]

# Resets
# The block's constraints bound each reset from its pin to the first synchronizer
# stage without the clock's latency (set_max_delay -ignore_clock_latency), and so does
# a top's. Their setup margin in the views is that path's delay and the stage's setup
# time. Counted from the clock, as write_timing_model counts it, the margin would
# fall short by the whole insertion delay under such a bound.
set resets [get_ports {rst_n axi_aresetn}]

# Check margins against every input
# Each input, held at 0 against the clock, reaches that clock's registers. Setup
# margin is the period less the input's worst setup slack, hold margin its negated
# worst hold slack, for a rising and a falling input. That is how write_timing_model
# times a margin, here for every input at once.
proc write_margins {out clock data_slew clock_slew bounded} {
  global inputs
  set period [get_property [get_clocks $clock] period]
  foreach port $inputs {
    set start [expr {[get_full_name $port] in $bounded ? 0.0 : $period}]
    foreach rf {rise fall} {
      foreach {kind side} {setup max hold min} {
        set slack [get_property $port slack_${side}_$rf]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        set margin [expr {$kind eq "setup" ? $start - $slack : -$slack}]
        puts $out [format "margin %s %s %s %s %s %s %.5f" [get_full_name $port] $clock $kind $rf \
          $data_slew $clock_slew $margin]
      }
    }
  }
}

# Clock-to-output arrivals
# Each output, held at 0 against the clock, gives the latest arrival as the period
# less its setup slack and the earliest as its hold slack, both from the clock's
# rising edge at the block's pin.
proc write_arrivals {out clock clock_slew} {
  global outputs
  set period [get_property [get_clocks $clock] period]
  foreach port $outputs {
    foreach rf {rise fall} {
      foreach {kind side} {late max early min} {
        set slack [get_property $port slack_${side}_$rf]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        set arrival [expr {$kind eq "late" ? $period - $slack : $slack}]
        puts $out [format "arrival %s %s %s %s %s %.5f" [get_full_name $port] $clock $kind $rf \
          $clock_slew $arrival]
      }
    }
  }
}

# Insertion delay
# The earliest and the latest arrival of each clock edge at the registers' clock pins,
# SRAMs included, the span of write_timing_model's clock tree paths. Both clocks fall
# at half their period.
proc write_insertion {out clock clock_slew} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set period [get_property [get_clocks $clock] period]
  foreach rf {rise fall} {
    set edge [expr {$rf eq "rise" ? 0.0 : $period / 2.0}]
    set early {}
    set late {}
    foreach pin $pins {
      set value [get_property $pin arrival_min_$rf]
      if {[string is double -strict $value] && abs($value) < 1e20} { lappend early [expr {$value - $edge}] }
      set value [get_property $pin arrival_max_$rf]
      if {[string is double -strict $value] && abs($value) < 1e20} { lappend late [expr {$value - $edge}] }
    }
    if {![llength $early] || ![llength $late]} { error "tpa: views: no $rf arrival of $clock at a register" }
    puts $out [format "tree %s min %s %s %.5f" $clock $rf $clock_slew [tcl::mathfunc::min {*}$early]]
    puts $out [format "tree %s max %s %s %.5f" $clock $rf $clock_slew [tcl::mathfunc::max {*}$late]]
  }
}

# Time every port against one clock at a time
# The ports are held at 0 against the clock and the paths between the two clocks are
# set aside, once for each clock, since a change of exceptions times the whole block
# again. A change of slew only times the paths behind the pin.
proc write_tables {file clock_slews data_slews bounded} {
  global inputs outputs clock_ports corner
  set out [open $file w]
  foreach {clock other} {clk axi_clk axi_clk clk} {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    set_false_path -from [get_clocks $clock] -to [get_clocks $other]
    set_false_path -from [get_clocks $other] -to [get_clocks $clock]
    if {[llength $bounded]} {
      set_max_delay -ignore_clock_latency 0 -from [get_ports $bounded] -to [get_clocks $clock]
    }
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_ports
      write_arrivals $out $clock $clock_slew
      write_insertion $out $clock $clock_slew
      foreach data_slew $data_slews {
        set_input_transition $data_slew $inputs
        write_margins $out $clock $data_slew $clock_slew $bounded
      }
      puts "tpa: views $corner $clock at a clock slew of $clock_slew ps"
    }
    unset_path_exceptions -from [get_clocks $clock] -to [get_clocks $other]
    unset_path_exceptions -from [get_clocks $other] -to [get_clocks $clock]
    if {[llength $bounded]} { unset_path_exceptions -from [get_ports $bounded] -to [get_clocks $clock] }
    unset_output_delay -clock $clock $outputs
    unset_input_delay -clock $clock $inputs
  }
  close $out
}

# Time the derated tables
set derated_file $run_dir/tpa_${corner}_timing_derated.txt
write_tables $derated_file $clock_slews $data_slews [lmap port $resets {get_full_name $port}]

# Time the model again
# Without derates and at an ideal slew on every pin, the same searches must give the
# model's own figures.
unset_timing_derate
set plain_file $run_dir/tpa_${corner}_timing_plain.txt
write_tables $plain_file 0 0 {}

# Remove the views of an earlier run
# flow/scripts/clock_pin_load.tcl times the clock pins next, in a session of its own,
# and flow/scripts/derate_liberty.py then writes both views.
foreach check {setup hold} { file delete -force $views_dir/tpa_${corner}_$check.lib }
puts "tpa: views $corner tables written in [expr {[clock seconds] - $stage_start}] s"
