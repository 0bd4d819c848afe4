# Libraries and settings

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set project_dir [file dirname $flow_dir]
set run_dir $::env(RUN_DIR)
source $flow_dir/settings.tcl
source $flow_dir/scripts/util.tcl
set_thread_count $thread_count
set stage_start [clock seconds]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# Read the slow corner
foreach vt $corner_vts {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
