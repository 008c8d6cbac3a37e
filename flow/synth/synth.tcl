yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set libs $::env(SYNTH_LIBS)
set macro_libs $::env(SYNTH_MACRO_LIBS)

# CELL VIEWS
foreach lib [concat $libs $macro_libs] {
  read_liberty -lib $lib
}

# RTL
# Arrays are read as registers, since every SRAM comes through its wrapper. Some register files also write each word
# on a gated clock of its own, which the memory mapper refuses.
set slang_args [list --top $top --ignore-assertions --no-implicit-memories]
foreach dir $::env(SYNTH_INCLUDES) {
  lappend slang_args -I $dir
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# The black-box import turns a partition's generate indices into instance parameters. They are dropped, because a
# partition is instantiated with no parameter override and its hardened view has none.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# RESET COPIES
# Registered copies of a reset are kept apart, one flop a bit. Each serves its own partition or unit, and merged into
# one flop they would fan out across the whole die.
simplemap {*}{w:*rst_n* %ci1:+[Q] t:$*dff* %i}
setattr -set keep 1 {*}{w:*rst_n* %ci1:+[Q] t:$_*DFF* %i}

# GENERIC SYNTHESIS
# State registers keep the encoding and names that the RTL gives them.
synth -top $top -flatten -noabc -nofsm
opt -purge

# FLOPS
# Flops are named after their output bits before mapping, so that the netlist keeps the RTL's register names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
set seq_rvt [lsearch -inline -glob $libs *SEQ_RVT*]
# Only DFFHQNx1 to x3 have a scan twin (SDFHx1 to x4), so the other flop types stay unused.
dfflibmap -liberty $seq_rvt -dont_use DFFHQx4* -dont_use DFFLQ* -dont_use SDF* -dont_use ICG*
opt

# LOGIC
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}
setundef -zero
abc -D 1250 {*}$lib_args {*}$dont_use -constr $constraints

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# RESULTS
set stat_args {}
foreach lib [concat $libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $out/stat.json stat -json {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
