# ----------------------------------------------------------------------------
# spgemm_slice.sdc  Clocks, port budgets and crossings of the slice top
# ----------------------------------------------------------------------------
# Times in ps, loads in fF. The mode files set sdc_mode to func or shift
# before sourcing this file; the implementation flow leaves it unset, so
# scan_en and test_mode stay free and shift paths get repaired too.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period  [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # Functional mode: flops take their functional data
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: resets pass through their synchronizers
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Shift mode: every flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: resets bypass the synchronizers and stay controllable
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The SRAM views are typical only, so they get 10% where every other cell and
# net gets 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers, which is the
# clock port itself until the tree is built.
source /opt/signoff/sdc.tcl

proc ports_of {direction patterns} {
  return [get_ports -quiet -filter "direction == $direction" $patterns]
}

set core_arrival [at_mean_arrival clk]
set apb_arrival  [at_mean_arrival pclk]

# A and C links
set_input_delay  {*}$core_arrival -max 400 [ports_of input {a_* c_*}]
set_input_delay  {*}$core_arrival -min 0   [ports_of input {a_* c_*}]
set_output_delay {*}$core_arrival -max 400 [ports_of output {a_* c_*}]
set_output_delay {*}$core_arrival -min 0   [ports_of output {a_* c_*}]

# Fill links
set_input_delay  {*}$core_arrival -max 500 [ports_of input fill_*]
set_input_delay  {*}$core_arrival -min 0   [ports_of input fill_*]
set_output_delay {*}$core_arrival -max 500 [ports_of output fill_*]
set_output_delay {*}$core_arrival -min 0   [ports_of output fill_*]

# APB
set_input_delay  {*}$apb_arrival -max 5000 [ports_of input apb_*]
set_input_delay  {*}$apb_arrival -min 0    [ports_of input apb_*]
set_output_delay {*}$apb_arrival -max 5000 [ports_of output apb_*]
set_output_delay {*}$apb_arrival -min 0    [ports_of output apb_*]

# Test ports
# Chains 4 to 7 and the tile chains run on clk, chain 8 on pclk. scan_en and
# test_mode come from the tester and are static around every capture edge,
# so they enter at the clock edge.
set scan_share [expr {0.4 * $clk_period}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_arrival -max $scan_share $core_scan_in
set_input_delay  {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max $scan_share $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay  {*}$apb_arrival -max 4000 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_arrival -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[8]}]
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_arrival 0 [get_ports {scan_en test_mode}]
  # Static scan_en: the tester switches it at least one shift period (10 ns, the shift mode's clk period) ahead of the next clk edge, so its paths to the clock gates and scan muxes get one shift period
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
  # Static test_mode: it is set before a test and held throughout, so its paths through the reset bypasses get one APB period
  set_max_delay $pclk_period -ignore_clock_latency -from [get_ports test_mode]
  # Static test_mode: it never changes near a clock edge, so it has no hold relation
  set_false_path -hold -from [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and presetn are asynchronous at the pins. Each enters a two-flop
# synchronizer in both domains, and in test mode it passes the bypass and
# is held by the tester. Each gets an input delay on its own clock only so
# that its paths count as constrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# Asynchronous resets: one core period bounds the wire to the core synchronizers
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_clocks clk]
# Asynchronous resets: one APB period bounds the wire to the APB synchronizers and, through the test bypass, to the APB read-back registers
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_clocks pclk]
# Asynchronous resets: no hold relation with any clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# APB crossing
# ----------------------------------------------------------------------------
# clk and pclk are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a register that is held stable until the toggle
# handshake has been seen on the other side, which takes at least one period
# of the receiving clock.
# APB to core: one core period keeps the held data ahead of its toggle
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# APB to core: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Core to APB: one APB period keeps the held data ahead of its toggle
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Core to APB: asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
