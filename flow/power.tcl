source $::env(SETTINGS)
set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set level $::env(LEVEL)

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# STANDARD CELL GRID
define_pdn_grid -name core -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TOP STRAPS
# Vias from M6 up keep the spacing of the V6 and V8 rules only with these cut pitches. M7 stands at the partitions'
# M6 pitch, since a 10 um channel then holds two M7 straps of each rail to carry its current to the next M8 strap.
if {$level eq "dse_top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# MACRO GRIDS
set srams [list]
set strapped [list]
set partitions [list]
if {![info exists strapped_macros]} {
  set strapped_macros {}
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] in $strapped_macros} {
    lappend strapped [$master getName]
  } elseif {[string match fakeram* [$master getName]]} {
    lappend srams [$master getName]
  } else {
    lappend partitions [$master getName]
  }
}
if {[llength $srams]} {
  define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -halo $macro_halo
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Strapped macros have M5 straps of their own. With no halo the core's M5 straps give way over the macro only, so the
# rows beside it keep their nearest strap.
if {[llength $strapped]} {
  define_pdn_grid -name strapped -macro -cells [lsort -unique $strapped] -halo 0 -grid_over_boundary
  add_pdn_stripe -grid strapped -layer M5 -width $macro_strap_width -spacing 0.072 -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
  add_pdn_connect -grid strapped -layers {M4 M5}
  add_pdn_connect -grid strapped -layers {M5 M6}
}

if {[llength $partitions]} {
  define_pdn_grid -name partition -macro -cells [lsort -unique $partitions] -halo $partition_grid_halo
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
}
pdngen

# SUPPLY CHECK
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "supply check: [$inst getName] pin [[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS)/power_grid_$net.rpt} result] || !$result} {
    puts "supply check: the $net grid does not reach every instance"
    incr unconnected
  }
}

# RAIL VIAS
# A grid can reach every instance and still feed a rail from far away. Each followpin rail needs a via up from M2 at
# least every rail_via_pitch, and at most half that from its ends, which are fed from one side.
if {[info exists rail_via_pitch]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net_name {VDD VSS} {
    set rails [list]
    set vias [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
            dict lappend vias [expr {([$wire yMin] + [$wire yMax]) / 2}] [expr {([$wire xMin] + [$wire xMax]) / 2}]
          }
        } elseif {[[$wire getTechLayer] getName] eq "M2"} {
          lappend rails [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    set worst 0
    set over 0
    foreach rail $rails {
      lassign $rail x0 y0 x1 y1
      set xs [list]
      dict for {y list} $vias {
        if {$y >= $y0 && $y <= $y1} {
          foreach x $list {
            if {$x >= $x0 && $x <= $x1} {
              lappend xs $x
            }
          }
        }
      }
      if {![llength $xs]} {
        set gap [expr {2 * ($x1 - $x0)}]
      } else {
        set xs [lsort -integer $xs]
        set gap [expr {2 * max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
          set gap [expr {max($gap, $right - $left)}]
        }
      }
      if {$gap > $rail_via_pitch * $dbu} {
        puts [format "supply check: %s rail at y %.3f um, x %.3f to %.3f um, has vias up %.1f um apart" $net_name \
          [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$gap / double($dbu)}]]
        incr over
      }
      set worst [expr {max($worst, $gap)}]
    }
    puts [format "supply check: %d %s rails, vias up at most %.2f um apart (ends counted double), %d over %.1f um" \
      [llength $rails] $net_name [expr {$worst / double($dbu)}] $over $rail_via_pitch]
    incr unconnected $over
  }
}
if {$unconnected} {
  error "supply check failed: $unconnected problems"
}

write_db $::env(OUTPUT)
