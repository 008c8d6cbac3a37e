set port_buffer BUFx2_ASAP7_75t_R
set port_buffers 0
set clock_ports [list]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer_[string trimright $name _]
  puts "port buffers: [$bterm getName]"
  incr port_buffers
}
puts "port buffers: $port_buffers inserted"
