# CLOCK WIRE BUFFERS
# The long-wire clock repair sizes its buffers by the placement estimate. Where the route then ran long, a BUFx2
# drove 36.6 fF of clock wire at 210 ps, and the registers behind it came 125 ps late. Such a buffer is sized up in
# its own family until its output meets the clock slew target at SS.
set clock_slew_target 60.0 ;# ps, the clock slew limit
set clock_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx12f BUFx16f}
set resized_clock 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(clkbuf|delaybuf)} $name] || ![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size family]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set pin [get_pins $name/Y]
  set index [lsearch -exact $clock_sizes $size]
  while {[get_property $pin slew_max] > $clock_slew_target && $index >= 0 && $index < [llength $clock_sizes] - 1} {
    incr index
    replace_cell [get_cells $name] [lindex [get_lib_cells [lindex $clock_sizes $index]_$family] 0]
    incr resized_clock
  }
  if {[get_property $pin slew_max] > $clock_slew_target} {
    puts [format "closing fixes: clock buffer %s still at %.1f ps" $name [get_property $pin slew_max]]
  }
}
puts "closing fixes: $resized_clock clock buffer sizes changed"

# WEAK DRIVERS
# repair_design left a BUFx2 placement buffer with 37 fF of routed wire, whose far loads saw 404 ps. The buffer or
# inverter that drives a data pin over the slew limit, less the level's margin, is sized up in its own family. Clock
# pins are left to the clock buffers above.
set data_slew_limit 288.0 ;# ps, 10% under the library's max_transition
set data_sizes(BUF) {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set data_sizes(INV) {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set weak [dict create]
foreach pin [get_pins */* -filter "direction == input"] {
  if {[get_property $pin slew_max] > $data_slew_limit
      && [[[sta::sta_to_db_pin $pin] getNet] getSigType] ne "CLOCK"} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && (![dict exists $weak [get_full_name $driver]]
        || [get_property $pin slew_max] > [get_property [get_pins [dict get $weak [get_full_name $driver]]] slew_max])} {
      dict set weak [get_full_name $driver] [get_full_name $pin]
    }
  }
}
set resized_data 0
dict for {driver load} $weak {
  set cell [get_cells -of_objects [get_pins $driver]]
  if {![regexp {^((BUF|INV)x[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} [get_property $cell ref_name] -> size kind family]} {
    puts [format "closing fixes: %s drives %s at %.1f ps and is not a buffer" $driver $load \
      [get_property [get_pins $load] slew_max]]
    continue
  }
  set index [lsearch -exact $data_sizes($kind) $size]
  while {[get_property [get_pins $load] slew_max] > $data_slew_limit && $index >= 0
         && $index < [llength $data_sizes($kind)] - 1} {
    incr index
    if {[llength [get_lib_cells -quiet [lindex $data_sizes($kind) $index]_$family]]} {
      replace_cell $cell [lindex [get_lib_cells [lindex $data_sizes($kind) $index]_$family] 0]
      incr resized_data
    }
  }
  puts [format "closing fixes: %s is %s, %s at %.1f ps" $driver [get_property $cell ref_name] $load \
    [get_property [get_pins $load] slew_max]]
}
puts "closing fixes: $resized_data driver sizes changed"

# GATE DRIVERS
# A logic gate at the largest size of its family can still drive a long wire past the slew limit. The lane kept two
# such pins in route-h, each the one load of an AO21x2 or AO22x2 44 to 72 um away, which the sizing above leaves
# alone. Such a net gets a buffer beside its driver, and the buffer takes the wire. The names carry the driver's id,
# since a later round can buffer another net.
set gate_nets [dict create]
foreach pin [get_pins */* -filter "direction == input"] {
  if {[get_property $pin slew_max] <= $data_slew_limit
      || [[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^((BUF|INV)x|fakeram)} [get_property $cell ref_name]]
      && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    dict set gate_nets [[[sta::sta_to_db_pin $pin] getNet] getName] $driver
  }
}
dict for {net_name driver} $gate_nets {
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  regexp {_(ASAP7_75t_[A-Z]+)$} [get_property $cell ref_name] -> family
  set net [$block findNet $net_name]
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set suffix [$inst getId]_[$net getId]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_$family] gate_buffer_$suffix]
  set output [odb::dbNet_create $block gate_net_$suffix]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "closing fixes: buffer beside %s (%s) for %d loads" [get_full_name $driver] [get_property $cell ref_name] \
    [llength $loads]]
}
puts "closing fixes: [dict size $gate_nets] gate-driven nets buffered"

# PORT BUFFERS
# A scan input stitched after the ports were buffered meets its chain's first flop directly.
source $::env(FLOW_DIR)/port_buffers.tcl
