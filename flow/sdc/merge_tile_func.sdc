# ----------------------------------------------------------------------------
# merge_tile_func.sdc  Tile constraints in functional mode
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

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
# Dispatcher link
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 600 [get_ports -filter "direction == input" dsp_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input" dsp_*]
set_output_delay {*}$outside -max 600 [get_ports -filter "direction == output" dsp_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" dsp_*]

# ----------------------------------------------------------------------------
# Cache requests and answers
# ----------------------------------------------------------------------------
# Answers arrive after a crossing of the spine, so they get 100 ps less.
set_output_delay {*}$outside -max 600 [get_ports req_*]
set_output_delay {*}$outside -min 0   [get_ports req_*]
set_input_delay  {*}$outside -max 700 [get_ports rsp_*]
set_input_delay  {*}$outside -min 0   [get_ports rsp_*]

# ----------------------------------------------------------------------------
# Partial buffer
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 600 [get_ports -filter "direction == input" par_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input" par_*]
set_output_delay {*}$outside -max 600 [get_ports -filter "direction == output" par_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" par_*]

# ----------------------------------------------------------------------------
# Output collector and events
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 600 [get_ports out_credit]
set_input_delay  {*}$outside -min 0   [get_ports out_credit]
set_output_delay {*}$outside -max 600 [get_ports -filter "direction == output" out_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" out_*]
set_output_delay {*}$outside -max 600 [get_ports perf_*]
set_output_delay {*}$outside -min 0   [get_ports perf_*]

# ----------------------------------------------------------------------------
# Reset and test
# ----------------------------------------------------------------------------
# scan_en and test_mode stay free here, so that shift paths are timed and get
# hold repair together with the functional ones.
set_input_delay  {*}$outside -max 600 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
