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

# MACROS
set macro_halo 1.0
set macro_orientations {R0 MX}
set macro_grid {0.048 0.048}

# PINS
# Groups are placed in order along their edge, from the west end or the north end.
# The scan ports sit east of the middle, closer to the chain ends of the scan column and the egress.
set pin_groups {
  {in_*        west  0.25 0.75}
  {eg_*        east  0.20 0.80}
  {h*          south 0.30 0.56}
  {irq         south 0.57 0.57}
  {clk         south 0.60 0.60}
  {rst_n       south 0.62 0.62}
  {scan_*      south 0.64 0.84}
}
set pin_channels 4
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER
set tap_distance 25
set power_pin_layer M9

# PLACEMENT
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
