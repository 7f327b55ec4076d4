# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis of the slice top around hard blocks
# ----------------------------------------------------------------------------
yosys -import

set top     $::env(DESIGN_NAME)
set results $::env(STAGE_DIR)
set reports $::env(REPORTS_DIR)

# Cell and SRAM views
foreach lib [concat $::env(CELL_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# RTL
# The tile is read for its ports only and stays a black box, so the top
# synthesizes without the tile's own views.
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
foreach directory $::env(RTL_INCLUDE_DIRS) {
  lappend slang_args -I $directory
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The elaborator passes every parameter of a black box to its instances, and
# the netlist readers downstream take no parameters on a hard block.
foreach module $::env(BLACKBOX_MODULES) {
  tee -q -o $results/blackbox.il dump t:$module
  set file [open $results/blackbox.il]
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $file]] {
    lappend names $name
  }
  close $file
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$module
  }
}

# Registers
# Equal registers stay apart. The RTL copies a register where its loads lie
# far apart (the reset pipeline), and a merged flop would drive the whole
# strip. The processes become flops and the flops single bits first: the
# elaborator leaves processes, so a keep set on them earlier found no flop,
# and run P4 had one reset register for all sixteen banks.
yosys proc
simplemap {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe}
setattr -set keep 1 {t:$_*DFF*}

# Generic synthesis
synth -top $top -flatten -noabc -extra-map $::env(ADDER_EXTRA_MAP)
opt -purge

# Flip-flops
# Each flop is named after the register it holds, so that paths, chains and
# reports read.
yosys rename -wire -suffix _reg {t:$_*DFF*}
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt
setundef -zero

# Combinational mapping
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $file "set_load $::env(SYNTH_LOAD_FF)"
close $file
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$liberty {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# Clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_PIN) -locell {*}$::env(TIELO_CELL_PIN)
insbuf -buf {*}$::env(MIN_BUFFER_PINS)

# Block count
# A tile or SRAM lost to a constant input or an unread output would leave a
# hole in the floorplan, so the count is held to the expected one here.
foreach {block expected} $::env(BLOCK_COUNTS) {
  select -assert-count $expected t:$block
}

# Reports and netlist
tee -o $reports/1_synth_check.rpt check
set stat_libs {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(BLOCK_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -o $reports/1_synth_area.rpt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
