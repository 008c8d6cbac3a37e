set_thread_count $::env(THREADS)
read_db $::env(INPUT)
set corners {SS TT FF}
source $::env(FLOW_DIR)/liberty.tcl
foreach corner [string tolower $corners] {
  read_spef -corner $corner $::env(SPEF)
}

# The budgets count from the mean clock arrival at every corner, which the written constraints hold as a reference
# pin, so that they can be read without the procedure that the committed ones source.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUTPUT)
set handle [open $::env(OUTPUT)]
set written [read $handle]
close $handle
if {![regexp -- {-reference_pin} $written]} {
  error "handoff: $::env(OUTPUT) has no port delay against a reference pin"
}
