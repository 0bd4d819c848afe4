# Dual top power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps of the top's own rows
# Up to M8 the grid repeats the block's, so the top's M7 straps also keep off every
# third track. M9 runs across both instances and is the top's supply pin layer.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch $strap_pitch_m5 -offset 0.297
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $strap_pitch_m7 -offset 0.080
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $strap_pitch_m8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_width_m9 -spacing [expr {$strap_pitch_m9 / 2 - $strap_width_m9}] \
  -pitch $strap_pitch_m9 -offset 2.0

# Via stacks
# The rails join the M5 straps through stacks one cut wide on an M3 track, as in the
# block. Stacks as wide as the strap left M4 pads that broke M4.W.3 and M4.S.1 along
# the top's rows. Cut pitches keep the V6, V7 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 1
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Instance supply pins
# Each instance's M8 straps are its supply pins, and the M9 straps land on them.
define_pdn_grid -name channels -macro -instances {u_channel0 u_channel1} -halo {0 0 0 0}
add_pdn_connect -grid channels -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
