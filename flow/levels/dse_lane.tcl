# FLOORPLAN
set die_area {0 0 256.128 143.376}
set core_margin 1.08
set site asap7sc7p5t

# SCAN
set scan_chains 5
set scan_exclude {}
set scan_band 4.32 ;# 16 rows

# MACROS
set macro_halo 2.0
set macro_orientations {R0 MY}
set macro_grid {0.054 0.048}

# PINS
# Groups are placed in order along their edge, from the west end or the north end.
set pin_groups {
  {in_*        south 0.03 0.30}
  {cfg_*       south 0.33 0.52}
  {clk         south 0.54 0.54}
  {rst_n       south 0.55 0.55}
  {scan_*      south 0.56 0.60}
  {sts_*       south 0.62 0.78}
  {out_*       south 0.80 0.97}
}
set pin_channels 1
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER
set tap_distance 25
set power_pin_layer M6
# The worst drop of route-d lay on the top rows in the channels between SRAMs, where the SRAM clock buffers and
# their wire repeaters sit. A rail reaches M5 only through a via stack (V2, V3 and V4, about 46 ohm) every 5.4 um, so
# at 2.7 um each rail segment has twice the stacks and each SRAM M4 pin twice the V4 cuts.
set m5_strap_pitch 2.7 ;# um

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
set place_bins 128
set cell_padding 1
set repair_tns_percent 100
set repair_passes 100
set utilization_target 52
set utilization_tolerance 2
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# Sign-off read 23 pins up to 378 ps over the 320 ps slew limit on the lane after the flow's own repair had cleared
# them, and capacitance 6% over on the top, so the electrical repair keeps this much in hand.
set slew_margin 20 ;# percent
set capacitance_margin 10 ;# percent

# CLOCK TREE
# Clock wires are estimated on M5, the middle clock layer, rather than by the platform's average. Buffers and flops
# are RVT.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set sram_clock_buffer BUFx12_ASAP7_75t_R ;# 25 fF clock pin
set sram_stage_delay 40 ;# ps, a BUFx12 clock stage and its wire at SS
set sram_stage_length 30 ;# um
set clock_wire_length 30 ;# um, longest unbuffered clock wire
set setup_margin 5
set hold_margin 8 ;# flat timing of a partition reads hold 4 to 6 ps worse
set hold_buffer_percent 20

# GLOBAL ROUTE
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set congestion_iterations 100

# DETAILED ROUTE
# The router's last passes fix little: the scan partition held 8 markers from the 8th pass to the 21st.
# Fillers only, since decap placed after routing can break spacing to the wires. The filler placer needs one for
# each threshold voltage's implant, and stops without (DPL-0050).
set route_iterations 24
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
# Hold reads a few picoseconds worse in flat timing than in the partition's own run, and sign-off 0.4 ps below the
# flow, so the routed partition is repaired to this much.
set post_route_hold_margin 8
