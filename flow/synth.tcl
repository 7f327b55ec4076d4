# ----------------------------------------------------------------------------
# synth.tcl  Yosys synthesis of a block for ASAP7
# ----------------------------------------------------------------------------
yosys -import

set top      $::env(DESIGN_NAME)
set results  $::env(STAGE_DIR)
set reports  $::env(REPORTS_DIR)

# Cell views
foreach lib $::env(CELL_LIBS) {
  read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach parameter $::env(DESIGN_PARAMETERS) {
  lappend slang_args -G $parameter
}
foreach directory $::env(RTL_INCLUDE_DIRS) {
  lappend slang_args -I $directory
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# read_slang leaves initial values on registers, which no ASAP7 flop holds.
setattr -unset init
hierarchy -check -top $top

# Generic synthesis
# ABC runs once, at mapping, against the period: its own pass inside synth
# maps for area and would undo the fast adder structure.
synth -top $top -flatten -noabc -extra-map $::env(ADDER_EXTRA_MAP)
opt -purge

# Flip-flops
# Each flop is named after the register it holds, so that sign-off can pair
# the netlist's registers with the RTL's and reports and chains read.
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

# Reports and netlist
tee -o $reports/1_synth_check.rpt check
set stat_libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -o $reports/1_synth_area.rpt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
