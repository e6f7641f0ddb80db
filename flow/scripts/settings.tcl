# Physical flow settings

# Design
set design lamoni_encap
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Floorplan
set core_utilization 0.48
set core_aspect 1.6
set core_aspect_max 1.75
# The core margin is 2.16 um because that is a whole number of rows (0.27 um),
# sites (0.054 um) and M4/M5 tracks (0.048 um), so macros flush with the core
# edge keep their pins on track.
set core_margin 2.16

# Pins
set north_pin_layer M5
set west_pin_layer M4
set west_pin_pitch 0.384
set pin_depth 0.24

# Macros
set macro_halo 2.0
set channel_min 15.0
set back_gap 6.0
set macro_row_gap 6.48
# Stacked chain macros stand apart, as the bottom pin of the upper one (rd_out[0],
# 0.048 um above its edge) cannot be reached on M4 beside the lower one's edge
set chain_stack_gap 1.08
set channel_density 30
# Each class: master, name pattern, what the captures mean, count. A
# template half is named low or high, which counts as 0 or 1.
set macro_classes {
    stack    fakeram7_64x256  {^u_recirc_buf\.g_bank\[(\d)\]\.u_stack(\d)\.}  {bank group}  8
    control  fakeram7_64x256  {^u_recirc_buf\.g_bank\[(\d)\]\.u_control\.}    {bank}        2
    chain    fakeram_256x64   {^u_chain\.g_bank\[(\d)\]\.}                      {index}       8
    template fakeram7_256x256 {^u_template\.g_pair\[(\d)\]\.u_(low|high)\.}    {pair half}   4
}
set macro_index_words {low 0 high 1}

# Taps
set tap_distance 25
# Rows down to 10 um are kept, so the 15 um pin-side channels of the middle SRAM row hold
# rows (each ends in a tap) for the SRAM pin drivers and hold buffers; at 14 um they had none
# and those cells crowded the channel mouths (runs 010 and 012).
set row_min_width 10.0

# Power grid
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.128 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 1.0}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set place_density 0.62
# Global placement stops at 20% overflow. Spreading further to 10% tripled the
# wire length in a trial run (1.2 m to 4.7 m), with the north band only about
# a third full, and detailed placement legalizes from 20% with little movement.
set place_overflow 0.2
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set routing_adjustment 0.25
set setup_margin 0.0
set hold_margin 10.0
set congestion_iterations 3

# Checks
set utilization_min 0.46
set utilization_max 0.60
set chain_count 24
set chain_length_max 500
