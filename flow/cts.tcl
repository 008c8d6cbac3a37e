source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set corners {SS FF}
source $::env(FLOW_DIR)/liberty.tcl
source $::env(FLOW_DIR)/reports.tcl
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

source $::env(PLATFORM_DIR)/setRC.tcl
if {$clock_wire_layer ne ""} {
  set_wire_rc -clock -layer $clock_wire_layer
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# LEVEL STEPS
# A level can add steps around the tree as procedures in flow/levels/LEVEL.cts.tcl.
set level_steps $::env(FLOW_DIR)/levels/$::env(LEVEL).cts.tcl
if {[file exists $level_steps]} {
  source $level_steps
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the flops. Their clock pins
# come off the net here and get a buffer beside a leaf of the register tree afterwards.
set sram_pins [list]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

if {[llength [info procs before_clock_tree]]} {
  before_clock_tree
}

# CLOCK TREE
# With both corners loaded the tree builder finds no layout for its dummy loads (CTS-0118), so it places none.
# A level that builds its own trunk names the nets below it in ::clock_tree_nets, so that the builder leaves the
# trunk alone.
set tree_nets [list]
if {[info exists ::clock_tree_nets]} {
  set tree_nets [list -clk_nets [join $::clock_tree_nets " "]]
}
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load {*}$tree_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer in parallel with the nearest leaf buffer, fed from the same net, so that its clock pin sees
# a flop's latency and the leaf's flops keep theirs. The tree's buffers are named clkbuf_* and, where the builder
# delays a branch to balance it, delaybuf_*.
proc clock_leaves {net {depth 0}} {
  set leaves [list]
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] && $depth < 32} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet] [expr {$depth + 1}]]
          incr branches
        }
      }
    }
  }
  if {!$branches} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set leaf_drivers [dict create]
foreach item $sram_pins {
  set net_name [lindex $item 1]
  if {[dict exists $leaf_drivers $net_name]} {
    continue
  }
  set drivers [list]
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    set driver [net_driver $leaf]
    if {$driver ne "NULL" && [regexp {^(clkbuf|delaybuf)} [[$driver getInst] getName]]} {
      lappend drivers $driver
    }
  }
  if {![llength $drivers]} {
    error "no leaf of the tree on $net_name"
  }
  dict set leaf_drivers $net_name $drivers
}

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach item $sram_pins {
  lassign $item iterm net_name
  set leaves [dict get $leaf_drivers $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach driver $leaves {
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set leaf_inst [$best getInst]
  set feed [$leaf_inst findITerm A]
  set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$feed getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$leaf_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "sram clock: %s beside %s, %.1f um from the leaf" [[$iterm getInst] getName] [$leaf_inst getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}

if {[llength [info procs after_clock_tree]]} {
  after_clock_tree
}

# LONG CLOCK WIRES
# In the lane the builder left nets between tree levels that span 70 um. Global routing made such a net's far end up
# to 90 ps later than the placement estimate, and the SRAMs and clock gates on it then missed hold by up to 100 ps.
# There, long clock wires are buffered before timing repair.
if {[info exists clock_wire_length]} {
  repair_clock_nets -max_wire_length $clock_wire_length
}

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival once the tree is built, so the constraints are read
# again now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
foreach scene [string tolower $corners] {
  puts [format "%s before repair: setup %.1f ps, hold %.1f ps" $scene \
    [sta::worst_slack -scene $scene -max] [sta::worst_slack -scene $scene -min]]
}

# TIMING REPAIR
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $capacitance_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -max_passes $repair_passes
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
stage_reports cts
write_db $::env(OUTPUT)
