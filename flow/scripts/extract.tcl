# Extract a routed database into a SPEF, in a session of its own
# extract_parasitics drops the router's patches from the database in memory, so a
# stage that goes on to route or write the database reads its parasitics from here.
# EXTRACT_ODB names the database and EXTRACT_SPEF the file written.

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach name {EXTRACT_ODB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} { error "extract.tcl needs $name" }
}
if {![file exists $::env(EXTRACT_ODB)]} { error "no database at $::env(EXTRACT_ODB)" }
# Set the units from one library
read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*] 0]
read_db $::env(EXTRACT_ODB)
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "tpa: extracted $::env(EXTRACT_ODB) into $::env(EXTRACT_SPEF)"
