# LIBRARIES
# A stage that repairs timing loads the slow and the fast corner, and every other stage one corner.
if {![info exists corners]} {
  set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}

foreach corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner [string tolower $corner]]
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The fakeram views have a single typical corner, which stands in for both.
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }

  # Partition views at the top
  if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach block $::env(BLOCK_VIEWS) {
      read_liberty {*}$corner_option ${block}_[string tolower $corner].lib
    }
  }
}
