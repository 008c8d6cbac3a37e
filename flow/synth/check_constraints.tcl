# NAMES
# OpenSTA only warns about a name that matches nothing, so the SDC that the stage has just read is read once more
# with its messages kept. Reading the same constraints again changes nothing.
foreach file $::env(SDC) {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    puts "CONSTRAINTS FAIL: $file: $message"
    exit 1
  }
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    puts "CONSTRAINTS FAIL: $file gave [llength $warnings] warnings, for example:"
    foreach line [lrange $warnings 0 9] {
      puts "  $line"
    }
    exit 1
  }
}

# ASYNCHRONOUS INPUTS
# An input without a delay passes only where a maximum delay bounds its paths, as on an asynchronous reset.
utl::redirectStringBegin
check_setup -verbose -no_input_delay
set log [utl::redirectStringEnd]
set unbounded {}
foreach line [regexp -all -inline -line {^  \S+$} $log] {
  set name [string trim $line]
  if {![llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
    lappend unbounded $name
  }
}
if {[llength $unbounded]} {
  puts "CONSTRAINTS FAIL: inputs with neither an input delay nor a maximum delay: [lrange $unbounded 0 9]"
  exit 1
}

# EVERYTHING ELSE
if {![check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks]} {
  puts "CONSTRAINTS FAIL: check_setup found the unconstrained or unclocked points listed above"
  exit 1
}
puts "CONSTRAINTS PASS: $::env(SDC)"
