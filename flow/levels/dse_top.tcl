# FLOORPLAN
# The die follows from the partitions' outlines and the channel width.
set core_margin 1.08
set site asap7sc7p5t
set partitions {dse_lane dse_scan}
set partition_channel 12.0

# SCAN
set scan_chains 4
set scan_exclude {}
set scan_band 4.32 ;# 16 rows
set stitch_by_column 1

# MACROS
set macro_halo 1.0
set macro_orientations {R0 MX}
set macro_grid {0.048 0.048}

# PINS
# Groups are placed in order along their edge, from the west end or the north end.
# The scan ports sit at the mouth of the channel between the lanes and the scan column. The lanes' scan pins face the
# central channel, and only M7 of the top crosses a lane, so from further west their nets overflowed over the lanes.
# The west lanes' chain ports then move to the mouth of the channel between the lanes (flow/levels/dse_top.pins.py):
# from the scan column's channel their wire was about 600 um and missed the functional output budget (run top-f).
set pin_groups {
  {in_*        west  0.25 0.75}
  {eg_*        east  0.20 0.80}
  {h*          south 0.30 0.56}
  {irq         south 0.57 0.57}
  {clk         south 0.60 0.60}
  {rst_n       south 0.62 0.62}
  {scan_*      south 0.826 0.852}
}
set pin_channels 4
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER
set tap_distance 25
set power_pin_layer M9
set m5_strap_pitch 5.4 ;# um
# The top's straps stop this far from a partition rather than at its keep-out, so that they reach the rail at the edge
# of the last row before the keep-out. At the keep-out they left the central channel's top rail (y 166.32 um) without a
# via over 265 um (run top-a).
set partition_grid_halo 0.5 ;# um
set rail_via_pitch 10.4 ;# um, derived in the budget notes from the channels' current

# PLACEMENT
set egress_cells {u_egress.* eg_* credits*} ;# egress registers, one band of the east channel per channel
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set place_bins 128
set cell_padding 1
set repair_tns_percent 100
set repair_passes 100
set utilization_target 0
set utilization_tolerance 0
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# Sign-off read 23 pins up to 378 ps over the 320 ps slew limit on the lane after the flow's own repair had cleared
# them, and capacitance 6% over on the top, so the electrical repair keeps this much in hand.
set slew_margin 20 ;# percent
set capacitance_margin 10 ;# percent

# CLOCK TREE
# Clock wires are estimated on M5 and routed on M4 to M7 in the channels. The top's sinks lie along channels up to
# 640 um apart, so its buffers are LVT. The partitions hang on the builder's macro tree, which it balances with
# their views' clock tree paths.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_buffer BUFx12_ASAP7_75t_L ;# no SRAM at the top
set sram_stage_length 30 ;# um, unused without SRAMs
set clock_wire_length 150 ;# um, about the best repeater distance on M5
set clock_repeater BUFx12_ASAP7_75t_L
set clock_repeater_distance 120 ;# um
set clock_tap_levels 2 ;# four taps along each trunk's channel
set clock_cluster_span 40 ;# um along a channel, for a branch of a net that spans a partition
set clock_cluster_least 8 ;# sinks on such a branch
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_delay_step 31.0 ;# ps at SS
# Long channel wires read up to 82 ps worse after detailed routing than at global route (top-f: the egress reset
# distribution path, +5.2 ps at global route and -77.2 ps routed), so the tree and global-route repairs keep more
# setup in hand than the partitions do.
set setup_margin 25
set hold_margin 8
set hold_buffer_percent 50
# Most hold repair is on scan hops between clock gates' subtrees, where a BUFx2 adds about 10 ps at FF. The delay
# cells, which the placement list bars with the other weak cells, are freed for the top's repair.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# GLOBAL ROUTE
# With a quarter of each layer held back, the router cleared overflow in the full central channel by sending clock
# and bus nets round whole lanes, and one clock tap came out 1.4 ns late. The channels hold little else, so only a
# tenth is held back.
set layer_adjustments {M2 0.1 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set congestion_iterations 100

# DETAILED ROUTE
# The filler placer needs a filler for each threshold voltage's implant, and stops without (DPL-0050).
set route_iterations 24
# Flat timing read hold 2.6 ps worse than the top's own run at FF (top-f: -1.4 ps against +1.2 ps, scan_in[20] into
# the scan partition's chain), and the fresh route after the repair took 5.4 ps of FF hold (top-g: 5.4 ps to 0.0 ps),
# so the post-route repair keeps 10 ps of hold in hand.
set post_route_hold_margin 10
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
