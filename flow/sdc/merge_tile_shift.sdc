# ----------------------------------------------------------------------------
# merge_tile_shift.sdc  Tile constraints in scan shift mode
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Shift holds scan_en high, so every flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# test_mode is high throughout test.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# The clock port gets no driving cell, because the timing views are written
# from this file and would count that cell into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 3.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------
# The port registers shift with their chains, so their ports keep the
# functional budgets.
set functional_inputs  [get_ports -filter "direction == input" {rst_n dsp_* rsp_* par_* out_*}]
set functional_outputs [get_ports -filter "direction == output" {dsp_* req_* par_* out_* perf_*}]
set_input_delay  {*}$outside -max 600 $functional_inputs
set_input_delay  {*}$outside -min 0   $functional_inputs
set_output_delay {*}$outside -max 600 $functional_outputs
set_output_delay {*}$outside -min 0   $functional_outputs
