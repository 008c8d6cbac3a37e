source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
source $::env(FLOW_DIR)/liberty.tcl

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model counts a port's driving cell into every arc, so the views are read from a copy of the constraints
# without set_driving_cell. The top applies its own drivers.
set corner_name [string tolower $corner]
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
if {![regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]} {
  error "abstract: no set_driving_cell in $::env(SDC)"
}
set view_sdc $::env(OUTPUT)_$corner_name.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle

set tree_built [llength [get_cells -quiet clkbuf_*]]
set ::clock_tree_built $tree_built
read_sdc $view_sdc
set level $::env(LEVEL)

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The routed stages write their extraction beside their database. Timing straight from extract_parasitics, without
# writing and reading it back, put the lane's mean clock arrival at 374 ps where its SPEF gives 474 ps, so the views
# always read a SPEF.
if {$routed} {
  set spef [file rootname $::env(INPUT)].spef
  if {![file exists $spef]} {
    set spef $::env(OUTPUT)_$corner_name.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# CLOCK ARRIVAL
# The partition's port budgets count from its registers' mean clock arrival, so the top balances the partition's clock
# pin against that mean. The model's clock tree paths span from the earliest sink to the latest, and their midpoint
# was 113 ps short of the lane's mean in top-a.
set arrival_sum 0.0
set arrival_count 0
if {$tree_built} {
  report_worst_slack -max
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
      incr arrival_count
    }
  }
}
set handle [open $::env(OUTPUT)_$corner_name.clock w]
puts $handle [format "clk %.1f" [expr {$arrival_count ? $arrival_sum / $arrival_count : 0.0}]]
close $handle

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
set model $::env(OUTPUT)_$corner_name.lib
write_timing_model -library_name ${level}_$corner_name -cell_name $level $model

# CLOCK TREE PATH
# Until the tree is built, each clock gate drives its flops through one unbuffered net, and the model gives the clock
# pin a clock tree path of about 2.7 ns, which the top subtracts from every output arc. The path is zeroed, as for the
# ideal clock that the partition was placed with. Views from a database with its tree (clkbuf cells) keep theirs.
if {!$tree_built} {
  set handle [open $model]
  set text [read $handle]
  close $handle
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+}
  set zeroed [regsub -all $pattern $text {\10.00000\20.00000} text]
  if {$zeroed < 2} {
    error "abstract: expected a min and a max clock tree path in $model, found $zeroed"
  }
  set handle [open $model w]
  puts -nonewline $handle $text
  close $handle
}

# INPUT SLEW LIMIT
# write_timing_model gives a partition's inputs no max_transition, so neither the top's repair nor its checks saw the
# slew at them: the top drove 97 partition inputs over the kit's 320 ps, up to 826 ps at the scan partition's
# cfg_wdata[27] (top-g). Each input takes the limit that the partition's own port buffer has.
set input_slew_limit 320.0 ;# ps, the kit's default_max_transition
set handle [open $model]
set text [read $handle]
close $handle
set limited [regsub -all -line {^(\s*)direction : input;$} $text "&\n\\1max_transition : $input_slew_limit;" text]
if {!$limited} {
  error "abstract: no input pin in $model"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
puts "abstract: $limited inputs limited to $input_slew_limit ps"

# PHYSICAL VIEW
# The top's drop analysis draws a block's current from the middle of each supply pin rectangle, which put all of a
# lane's current on one column of the top grid in top-c. The block draws it along the whole strap, through an M5
# strap every m5_strap_pitch, so each supply strap is written as one rectangle per M5 pitch. The top's own supply pins
# are its M9 straps, which stay whole.
if {$corner eq "SS" && $power_pin_layer ne "M6"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
} elseif {$corner eq "SS"} {
  set lef $::env(OUTPUT).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set lines [split [read $handle] \n]
  close $handle
  set pin ""
  set segments 0
  set output [list]
  foreach line $lines {
    regexp {^\s*PIN (\S+)} $line -> pin
    if {[regexp {^\s*END (\S+)$} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {$pin in {VDD VSS}
        && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]
        && $x1 - $x0 > $y1 - $y0 && $x1 - $x0 >= 2 * $m5_strap_pitch} {
      set count [expr {int(($x1 - $x0) / $m5_strap_pitch)}]
      for {set index 0} {$index < $count} {incr index} {
        set left [expr {$x0 + ($x1 - $x0) * $index / $count}]
        set right [expr {$index == $count - 1 ? $x1 : $x0 + ($x1 - $x0) * ($index + 1) / $count}]
        lappend output [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
        incr segments
      }
      continue
    }
    lappend output $line
  }
  if {!$segments} {
    error "abstract: no supply strap to divide in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts "abstract: $segments supply pin rectangles"
}
