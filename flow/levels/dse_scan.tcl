# FLOORPLAN
# Two lane rows and their channel set the height. The width holds two automata side by side, four
# transition macros and two state-loop channels, at the partition's utilization.
set die_area {0 0 85.2 298.752}
set core_margin 1.08
set site asap7sc7p5t

# SCAN
set scan_chains 2
set scan_exclude {}
set scan_band 4.32 ;# 16 rows

# MACROS
set macro_halo 2.0
set macro_orientations {R0 MY}
set macro_grid {0.054 0.048}

# PINS
# Groups are placed in order along their edge, from the west end or the north end.
# Beats leave on the east edge, toward the egress and the east ports. The register answers leave on the west edge
# beside the requests, because the scan column blocks the way around to the top's register file.
set pin_groups {
  {in_*        west  0.39 0.54}
  {clk         west  0.55 0.55}
  {rst_n       west  0.555 0.555}
  {scan_*      west  0.56 0.565}
  {cfg_*       west  0.57 0.61}
  {sts_*       west  0.615 0.65}
  {out_*       east  0.39 0.55}
}
set pin_channels 4
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER
set tap_distance 25
set power_pin_layer M6
# With straps every 5.4 um the SRAM clock buffers read up to 3.6 mV (route-b), and at most 2.1 mV at 2.7 um (route-e).
set m5_strap_pitch 2.7 ;# um
# Each class map draws 2.28 mW on 88 um2, nine times the density of a transition table, through M4 rails 96 nm wide.
# Straps every 0.54 um keep the rail runs short. They are 0.12 um wide because pdngen joins a wider strap to the map's
# rail by a via whose M4 is the rail's full 96 nm, an even multiple of the minimum width, which the deck's M4.W.3 bars
# (564 markers at the top in run top-g); at 0.12 um the via has one row of cuts and 24 nm of M4. Twice the straps at
# 0.12 um keep the M5 conductance of 0.216 um every 1.08 um. The offset centres 27 pairs on the 14.63 um map.
set strapped_macros {fakeram7_64x28}
set macro_strap_pitch 0.54 ;# um
set macro_strap_width 0.12 ;# um
set macro_strap_offset 0.199 ;# um

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
set place_bins 128
set cell_padding 1
set repair_tns_percent 100
set repair_passes 100
set utilization_target 54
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
