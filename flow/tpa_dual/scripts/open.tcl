# Libraries and settings

set top_dir [file normalize [file join [file dirname [info script]] ..]]
set flow_dir [file dirname $top_dir]
set project_dir [file dirname $flow_dir]
set run_dir $::env(RUN_DIR)
source $top_dir/settings.tcl
source $flow_dir/scripts/util.tcl
source $top_dir/scripts/util.tcl
set_thread_count $thread_count
set stage_start [clock seconds]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

# Read the corners of this stage
# Stages that repair hold load the fast corner beside the slow one. The block has a
# setup and a hold view at each corner, read for the corner's late and early paths,
# and its SRAMs' typical view serves both corners.
if {![info exists stage_corners]} { set stage_corners {slow} }
if {[llength $stage_corners] > 1} { define_corners {*}$stage_corners }
foreach corner $stage_corners {
  set process [dict get {slow SS fast FF} $corner]
  set corner_args [expr {[llength $stage_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $corner_vts {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
      read_liberty {*}$corner_args $lib
    }
  }
  read_liberty {*}$corner_args $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty {*}$corner_args $platform_dir/lib/NLDM/fakeram7_256x32.lib
  read_liberty {*}$corner_args -max $::env(BLOCK_LIB_[string toupper $corner]_SETUP)
  read_liberty {*}$corner_args -min $::env(BLOCK_LIB_[string toupper $corner]_HOLD)
}
