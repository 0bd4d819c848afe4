# Flow settings by stage

# Every stage
set thread_count 4
set signal_layers M2-M7
set clock_layers M4-M7
set corner_vts {LVT SLVT}

# Floorplan
# The outline was frozen with the RTL at a die of 200.448 x 148.770 um, the size
# that a starting utilization of 53% and an aspect of 1.35 gave the frozen netlist.
# The core is a fixed figure from here on, so that no later change moves the
# outline; the floorplan only checks the netlist's area against it.
set core_width 196.992
set core_height 145.530
set core_utilization 0.53
set core_utilization_max 0.56
set core_margin_x 1.728
set core_margin_y 1.620
set bank_channel 14.0
set bank_corridor 10.0
set store_gap 12.0
set macro_halo 2.0

# Reserved M7 tracks
# The top routes its host-interface buses on every third M7 track, counted from
# the block's origin, so the width is kept a multiple of three track pitches.
set reserved_layer M7
set reserved_every 3
set width_grid 1.728

# Power grid
set rail_pitch 0.54
set strap_pitch_m5 2.16
set strap_pitch_m6 4.32
set strap_pitch_m7 4.608
set strap_pitch_m8 9.216

# Global placement
set place_density 0.62

# Unit bands
# The units after the first are seeded in full-height bands, the last ending
# band_store_gap short of the stores. Bands are sized below place_density because
# the placer inflates each cell by about a tenth for its pin density.
set unit_order {u_lag_array u_error_unit u_solver}
set band_density 0.50
set band_store_gap 4.0
set band_seed_overflow 0.70

# Scan
set chain_count 8
set axi_chains {7}
