source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
source $::env(FLOW_DIR)/liberty.tcl

# CLOCK DRIVE
# The model would count the clock port's driving cell into every arc, so the clock ports are
# left out of set_driving_cell while the constraints are read, which OpenSTA evaluates in its
# own namespace. The top applies its own driver.
rename ::sta::set_driving_cell ::sta::constraint_set_driving_cell
proc ::sta::set_driving_cell {args} {
  if {![llength [all_clocks]]} {
    error "set_driving_cell comes before the clocks are defined"
  }
  set clock_ports [list]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept [list]
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  ::sta::constraint_set_driving_cell {*}[lrange $args 0 end-1] $kept
}
rename ::set_driving_cell {}
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
read_sdc $::env(SDC)
set level $::env(LEVEL)

# TIMING MODEL
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
set suffix [string tolower $corner]
set model $::env(OUTPUT)_$suffix.lib
write_timing_model -library_name ${level}_$suffix -cell_name $level $model

# CLOCK TREE PATH
# Until the tree is built, each clock gate drives its flops through one unbuffered net, and the model gives the clock
# pin a clock tree path of about 2.7 ns, which the top subtracts from every output arc. The path is zeroed, as for the
# ideal clock that the partition was placed with. Views from a database with its tree (clkbuf cells) keep theirs.
if {![llength [get_cells -quiet clkbuf_*]]} {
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

# PHYSICAL VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT).lef
}
