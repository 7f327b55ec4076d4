# ----------------------------------------------------------------------------
# merge_tile.sdc  Clock, port budgets and test controls of the tile
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF. The mode files set sdc_mode to func or
# shift before sourcing this file. The implementation flow and the timing
# views leave it unset, so scan_en stays free and shift paths get hold repair
# together with the functional ones.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
set clk_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # Functional mode: the tester holds scan_en low, so every flop takes its D input and the clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test_mode is held low outside test
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: scan_en is held high, so every flop takes its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: test_mode is held high throughout test
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# The flow's constraints, from which the timing views are written, give the
# clock port no driving cell, because write_timing_model would count that
# cell into every arc.
if {$sdc_mode eq "flow"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc ports_of {direction patterns} {
  return [get_ports -filter "direction == $direction" $patterns]
}

# ----------------------------------------------------------------------------
# Dispatcher link
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 600 [ports_of input dsp_*]
set_input_delay  {*}$outside -min 0   [ports_of input dsp_*]
set_output_delay {*}$outside -max 600 [ports_of output dsp_*]
set_output_delay {*}$outside -min 0   [ports_of output dsp_*]

# ----------------------------------------------------------------------------
# Cache requests and answers
# ----------------------------------------------------------------------------
# Answers arrive from the spine register beside the tile after a broadcast
# along the spine, so the tile keeps 300 ps of the period for them.
set_output_delay {*}$outside -max 600 [get_ports req_*]
set_output_delay {*}$outside -min 0   [get_ports req_*]
set_input_delay  {*}$outside -max 700 [get_ports rsp_*]
set_input_delay  {*}$outside -min 0   [get_ports rsp_*]

# ----------------------------------------------------------------------------
# Partial buffer
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 600 [ports_of input par_*]
set_input_delay  {*}$outside -min 0   [ports_of input par_*]
set_output_delay {*}$outside -max 600 [ports_of output par_*]
set_output_delay {*}$outside -min 0   [ports_of output par_*]

# ----------------------------------------------------------------------------
# Output collector and events
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 600 [ports_of input out_*]
set_input_delay  {*}$outside -min 0   [ports_of input out_*]
set_output_delay {*}$outside -max 600 [ports_of output out_*]
set_output_delay {*}$outside -min 0   [ports_of output out_*]
set_output_delay {*}$outside -max 600 [get_ports perf_*]
set_output_delay {*}$outside -min 0   [get_ports perf_*]

# ----------------------------------------------------------------------------
# Reset and scan chains
# ----------------------------------------------------------------------------
# rst_n comes from the last register of the top's reset pipeline.
set_input_delay  {*}$outside -max 600 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]
set_input_delay  {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# scan_en and test_mode are static in functional operation and change only
# between shift and capture, with the clock at 100 MHz. The flow still times
# them against the 1 GHz clock, so that shift paths are repaired for hold.
# The clock gates see the clock about 190 ps before the mean arrival and need
# about 65 ps of setup on their test enable, which 600 ps missed, so scan_en
# gets 500 ps. test_mode drives nothing in the tile and is kept with it.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$outside -max 500 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0   [get_ports {scan_en test_mode}]
}
