set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set allow_missing_spef [expr {[info exists ::env(ALLOW_MISSING_SPEF)] && $::env(ALLOW_MISSING_SPEF)}]
set max_unannotated [expr {[info exists ::env(MAX_UNANNOTATED)] ? $::env(MAX_UNANNOTATED) : 10}]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
file mkdir $out
set tag "flat $mode $corner"
set failures {}
set allowed 0
set started [clock seconds]

proc fail {message} {
  global failures tag
  lappend failures $message
  puts "$tag: FAIL $message"
}

proc progress {step} {
  global tag started
  puts [format "%s: %s at %d s" $tag $step [expr {[clock seconds] - $started}]]
}

# A missing SPEF, when allowed, and the failures that follow from it let the run go on. Any other failure before
# timing stops it.
proc stop_on_failure {} {
  global failures allowed tag started
  if {[llength $failures] > $allowed} {
    puts [format "%s: FAIL (%d problems, stopped before timing, %d s)" $tag [llength $failures] \
      [expr {[clock seconds] - $started}]]
    exit 1
  }
}

# Warnings and errors that a command prints are returned, so that a mismatch between files counts as a failure.
proc quietly {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  return [list $code $result [regexp -all -inline -line {^(?:Warning|Error).*$} $text]]
}

# LEVELS
# Each level is a signoff output folder with layout/final.v and parasitics/CORNER.spef.
set levels [dict create dse_top $::env(TOP) dse_lane $::env(LANE) dse_scan $::env(SCAN)]
set blocks {u_lane0 dse_lane u_lane1 dse_lane u_lane2 dse_lane u_lane3 dse_lane u_scan dse_scan}
set sdc constraints/dse_top.$mode.sdc

# INPUTS
set netlists [lmap folder [dict values $levels] {string cat $folder/layout/final.v}]
set partition_sdcs [list constraints/dse_lane.$mode.sdc constraints/dse_scan.$mode.sdc]
foreach file [list $sdc {*}$netlists] {
  if {![file isfile $file]} { fail "missing $file" }
}

# Only the top's constraints are read. A partition's own must hold nothing that the flat run would miss, apart
# from its port budgets, its scan_en case and its derates, of which the fakeram one is taken over.
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups
  create_generated_clock set_clock_latency set_sense set_clock_sense set_data_check}
set fakeram_derate {^\s*set_timing_derate -(early|late) ([0-9.]+) -cell_delay \[get_lib_cells \*/fakeram\*\]}
set fakeram_derates {}
foreach file $partition_sdcs {
  if {![file isfile $file]} {
    fail "missing $file"
    continue
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {[regexp {^\s*(\S+)} $line -> command] && $command in $exceptions} {
      fail "$file has an exception that flat timing does not read: $line"
    } elseif {[regexp {^\s*set_case_analysis} $line] && ![regexp {\[get_ports scan_en\]\s*$} $line]} {
      fail "$file has a case analysis that flat timing does not read: $line"
    } elseif {[regexp $fakeram_derate $line -> side value]} {
      if {[dict exists $fakeram_derates $side] && [dict get $fakeram_derates $side] != $value} {
        fail "$file gives the fakeram views a $side derate of $value, the other one [dict get $fakeram_derates $side]"
      }
      dict set fakeram_derates $side $value
    }
  }
}
if {[dict size $fakeram_derates] != 2} { fail "the partitions' constraints give no early and late fakeram derate" }

set spef_files {}
dict for {level folder} $levels {
  set spef $folder/parasitics/$corner.spef
  if {![file isfile $spef]} {
    if {$allow_missing_spef} {
      fail "missing $spef (allowed for development only)"
      incr allowed
    } else {
      fail "missing $spef"
    }
    continue
  }
  set handle [open $spef]
  set header [read $handle 4096]
  close $handle
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> design]} {
    fail "$spef has no *DESIGN line"
  } elseif {$design ne $level} {
    fail "$spef is of $design, not $level"
  } else {
    dict set spef_files $level $spef
  }
}

# A level that is signed off again during the run would leave the netlists and parasitics out of step.
set inputs {}
foreach file [concat [list $sdc] $partition_sdcs $netlists [dict values $spef_files]] {
  if {[file isfile $file]} { dict set inputs $file [list [file mtime $file] [file size $file]] }
}
stop_on_failure

# LIBRARIES
# The flow's Liberty: three Vt flavours at the corner, and the fakeram views, which have a typical corner only.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
dict for {level folder} $levels {
  read_verilog $folder/layout/final.v
}
lassign [quietly {link_design -no_black_boxes dse_top}] code linked warnings
if {$code || !$linked} {
  fail "link of dse_top failed: [lindex [concat $warnings [list $linked]] 0]"
  stop_on_failure
}
foreach warning $warnings { fail "link: $warning" }

set top [sta::top_instance]
set children [$top child_iterator]
set found {}
while {[$children has_next]} {
  set child [$children next]
  if {![$child is_leaf]} { dict set found [get_full_name $child] [[$child cell] name] }
}
$children finish
dict for {instance module} $blocks {
  if {![dict exists $found $instance]} {
    fail "$instance is not in the netlist"
  } elseif {[dict get $found $instance] ne $module} {
    fail "$instance is a [dict get $found $instance], not a $module"
  }
}
dict for {instance module} $found {
  if {![dict exists $blocks $instance]} { fail "$instance ($module) is no partition instance of dse_top" }
}

# A partition input that the top leaves open floats inside the partition.
set open_inputs {}
foreach {instance module} $blocks {
  foreach pin [get_pins -quiet $instance/*] {
    if {[get_property $pin direction] eq "input" && [$pin net] eq "NULL"} { lappend open_inputs [get_full_name $pin] }
  }
}
if {[llength $open_inputs]} { fail "[llength $open_inputs] partition inputs unconnected: [lrange $open_inputs 0 4]" }
stop_on_failure
progress "linked [sta::network_leaf_instance_count] cells"

# PARASITICS
# A partition's SPEF is read once for each of its instances, under that instance's path.
set reads {}
if {[dict exists $spef_files dse_top]} { lappend reads {} [dict get $spef_files dse_top] }
foreach {instance module} $blocks {
  if {[dict exists $spef_files $module]} { lappend reads $instance [dict get $spef_files $module] }
}
foreach {instance spef} $reads {
  set where [expr {$instance eq "" ? "the top" : $instance}]
  set path_option [expr {$instance eq "" ? {} : [list -path $instance]}]
  lassign [quietly {read_spef {*}$path_option $spef}] code result warnings
  if {$code} {
    fail "read_spef $spef on $where: $result"
  } elseif {[llength $warnings]} {
    fail "read_spef $spef on $where: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  } else {
    puts "$tag: read $spef on $where"
  }
}

# ANNOTATION
# Drivers of nets without a load (unused SRAM outputs and ports) need no parasitics and are not counted. Nor are
# the levels whose SPEF is missing, which have failed already.
proc level_of {pin} {
  global top
  set instance [$pin instance]
  if {$instance eq $top} { return dse_top }
  while {[$instance parent] ne $top} { set instance [$instance parent] }
  if {[$instance is_leaf]} { return dse_top }
  return [get_full_name $instance]
}

sta::redirect_file_begin $out/unannotated.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set unannotated [dict create dse_top 0]
foreach {instance module} $blocks { dict set unannotated $instance 0 }
set unloaded 0
set handle [open $out/unannotated.txt]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name is not in the netlist"
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
  }
  $connected finish
  if {$loads} {
    dict incr unannotated [level_of $pin]
  } else {
    incr unloaded
  }
}
close $handle
set counted 0
dict for {level count} $unannotated {
  set module [expr {[dict exists $blocks $level] ? [dict get $blocks $level] : $level}]
  if {[dict exists $spef_files $module]} { incr counted $count }
}
puts "$tag: unannotated drivers with a load: [dict map {level count} $unannotated {set count}] (bound $max_unannotated\
  over the levels with a SPEF; $unloaded drivers without a load)"
# A missing partition SPEF also leaves the top's nets into that partition partly unannotated, so with a SPEF
# allowed to be missing this failure lets the run go on as well.
if {$counted > $max_unannotated} {
  fail "$counted unannotated drivers with a load, above the bound of $max_unannotated"
  if {$allowed} { incr allowed }
}
stop_on_failure
progress "parasitics read"

# CONSTRAINTS
# The partitions' derate of the typical-only fakeram views is set here, since the top has no macro of its own.
set ::clock_tree_built 1
dict for {side value} $fakeram_derates {
  set_timing_derate -$side $value -cell_delay [get_lib_cells */fakeram*]
}
puts "$tag: fakeram cell derates [dict get $fakeram_derates early] early, [dict get $fakeram_derates late] late"

# CLOCK GATES
# OpenSTA passes no edge through an ICG cell whose SE is held at 1, so in shift mode the registers behind every gate
# would go untimed. SE is held at 0 instead, ahead of the constraints so that the mean clock arrival counts those
# registers. The gate then passes the clock as with a free enable, and its gating check is made on ENA.
set test_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "lib_pin_name == SE"]
if {[llength $test_enables]} { set_case_analysis 0 $test_enables }
set test_enable_names [lmap pin $test_enables {get_full_name $pin}]
puts "$tag: SE of [llength $test_enables] clock gates held at 0"

# CLOCK REFERENCE
# The port budgets count from the mean clock arrival at the top's own registers, as in the top's own sign-off run,
# where the partitions are abstracts. Seen flat, the partitions' registers, four in five of the whole, would move
# the mean, and every port budget with it, to their own later arrival. The procedure that the constraints source
# therefore has its register list narrowed to the top's registers each time it is sourced, and the full list is
# kept for the log.
proc top_registers_only {command code result operation} {
  if {$code || [file tail [lindex $command end]] ne "sdc.tcl"} return
  catch {rename ::clock_arrival::all_latencies {}}
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set ::all_latencies [all_latencies $skip]
    set found {}
    dict for {clock pins} $::all_latencies {
      dict for {pin corners} $pins {
        if {[::level_of $pin] eq "dse_top"} { dict set found $clock $pin $corners }
      }
    }
    return $found
  }
}
trace add execution source leave top_registers_only

lassign [quietly {read_sdc $sdc}] code result warnings
foreach warning $warnings {
  if {[regexp {^Warning 1521: .* on pin (.*)\.$} $warning -> name] && $name in $test_enable_names} continue
  fail "read_sdc: $warning"
}
if {$code} {
  fail "read_sdc $sdc: $result"
  stop_on_failure
}
progress "constraints read"

# The reference of each clock must be a register of the top, and the one that the top's own run chose.
set top_run_sdc $::env(TOP)/timing/$mode/$corner/effective.sdc
set top_references {}
if {![file isfile $top_run_sdc]} {
  fail "missing $top_run_sdc"
} else {
  set handle [open $top_run_sdc]
  foreach line [split [read $handle] \n] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set top_references $clock $pin
    }
  }
  close $handle
}
set references {}
foreach key [array names ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  dict set references $clock $pin
}
if {![dict size $references]} { fail "the constraints set no port budget against a reference pin" }
dict for {clock pin} $references {
  set arrivals {}
  dict for {register corners} [dict get $::all_latencies $clock] {
    set time [lindex [dict values $corners] 0]
    dict lappend arrivals [level_of $register] $time
    dict lappend arrivals all $time
  }
  set means [lmap {level times} $arrivals {
    format "%s %.1f ps (%d)" $level [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}] [llength $times]
  }]
  puts "$tag: $clock budgets count from $pin; mean arrival by level, registers in brackets: [join $means {, }]"
  if {[level_of [sta::find_pin $pin]] ne "dse_top"} { fail "$clock budgets count from $pin, which is not the top's" }
  if {![dict exists $top_references $clock]} {
    fail "$top_run_sdc has no reference pin for $clock"
  } elseif {[dict get $top_references $clock] ne $pin} {
    fail "$clock budgets count from $pin, the top's own run from [dict get $top_references $clock]"
  }
}

# CONSTRAINED
# A partition whose clock is lost at its pin would leave its registers untimed rather than failing.
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks -multiple_clock > $out/check_setup.rpt
set handle [open $out/check_setup.rpt]
set text [read $handle]
close $handle
set headers [regexp -all -inline -line {^Warning: There (?:is|are) \d+ .*$} $text]
foreach header $headers { fail "check_setup: [string range $header 9 end]" }
if {![llength $headers] && [string trim $text] ne ""} { fail "check_setup: unread report $out/check_setup.rpt" }

# SLACK
# Setup and hold are judged at both corners.
foreach {check delay} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
  set violating [sta::endpoint_violation_count $delay]
  puts [format "%s: %-5s worst %9.1f ps  TNS %11.1f ps  violating endpoints %d" $tag $check $worst $total $violating]
  if {$worst < 0} { fail [format "%s slack %.1f ps at %d endpoints" $check $worst $violating] }
  report_checks -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -digits 1 \
    -fields {slew cap input_pins fanout} > $out/$check.rpt
}
progress "slack"

# BOUNDARY PATHS
# Paths through a partition's pins, with the levels that each visits from its startpoint on.
set boundary {}
foreach {instance module} $blocks {
  foreach pin [get_pins -quiet $instance/*] {
    if {[get_full_name $pin] ne "$instance/clk"} { lappend boundary $pin }
  }
}
foreach {check delay} {setup max hold min} {
  puts "$tag: worst $check paths across a partition boundary"
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set start [get_property $end startpoint]
    set pins [lreverse [[$end path] pins]]
    set route {}
    foreach pin [lrange $pins [lsearch -exact $pins $start] end] {
      set level [level_of $pin]
      if {[lindex $route end] ne $level} { lappend route $level }
    }
    puts [format "%s: %9.1f ps  %-28s %s -> %s" $tag [expr {[$end slack] * 1e12}] [join $route " > "] \
      [get_full_name $start] [get_full_name [$end pin]]]
  }
  if {![llength $ends]} { fail "no $check path crosses a partition boundary" }
  report_checks -through $boundary -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 \
    -digits 1 -fields {slew cap input_pins fanout} > $out/boundary_$check.rpt
}
progress "boundary paths"

# PARTITION INPUTS
# The worst paths into each partition instance, with the partition pin that each enters by, to read against the
# partitions' input budgets. The pin is named by the net it drives inside, since every partition input feeds a
# port buffer on the net of its own name.
set input_paths [expr {[info exists ::env(INPUT_PATHS)] ? $::env(INPUT_PATHS) : 5}]
foreach {check delay} {setup max hold min} {
  set handle [open $out/partition_inputs_$check.txt w]
  foreach {instance module} $blocks {
    set entries [get_pins -quiet $instance/* -filter "direction == input"]
    set entries [lsearch -all -inline -not -exact [lmap pin $entries {get_full_name $pin}] $instance/clk]
    set ends [find_timing_paths -through [get_pins $entries] -path_delay $delay -group_path_count 500 \
      -endpoint_path_count 1 -sort_by_slack]
    set shown 0
    foreach end $ends {
      set entry "?"
      foreach pin [lreverse [[$end path] pins]] {
        if {[level_of $pin] eq $instance} {
          set entry [get_full_name [$pin net]]
          break
        }
      }
      set line [format "%9.1f ps  %-28s %s -> %s" [expr {[$end slack] * 1e12}] $entry \
        [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
      puts $handle $line
      if {[incr shown] <= $input_paths} { puts "$tag: $check into $instance: $line" }
    }
    if {![llength $ends]} { fail "no $check path enters $instance" }
  }
  close $handle
}
progress "partition inputs"

# VERDICT
dict for {file stamp} $inputs {
  if {![file isfile $file] || [list [file mtime $file] [file size $file]] ne $stamp} {
    fail "$file changed during the run"
  }
}
set elapsed [expr {[clock seconds] - $started}]
if {[llength $failures]} {
  puts "$tag: FAIL ([llength $failures] problems, $elapsed s)"
  foreach failure $failures { puts "$tag:   $failure" }
  exit 1
}
puts "$tag: PASS ($elapsed s)"
exit 0
