# Power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
# M8 straps are the block's supply pins. M7 can only take single-track straps, because
# every third M7 track belongs to the top: VDD and VSS sit on the two free tracks
# between reserved ones, centred 0.064 um and 0.128 um past a reserved track.
define_pdn_grid -name core -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch $strap_pitch_m5 -offset 0.297
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $strap_pitch_m7 -offset 0.080
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $strap_pitch_m8 -offset 2.0

# Via stacks
# The rails join the M5 straps through stacks one cut wide, centred on an M3 track.
# A stack as wide as the strap and off the track grid left pads across four M3
# tracks at every rail, and the router's spacing misses to them did not clear. The
# straps' offset and spacing put both centres on M3 tracks. Cut pitches keep the
# V6 and V7 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}

# SRAM supply pins
# The SRAMs' supply pins run east-west on M4, and the core's M5 straps cross them.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
