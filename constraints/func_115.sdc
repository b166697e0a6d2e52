# The 115 MHz grade's functional constraints: the 103 MHz macro's functional constraints with the core clock at
# 8.696 ns, and the crossings and resets bounded by that period. Port budgets stay in nanoseconds, as the
# specification's section on the speed grade says.

# core clock
create_clock -name clk -period 8.696 [get_ports clk]

# configuration clock
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

# margins and variation
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Sign-off holds scan off and the reset synchronizers in use. The flow reads this file without SIGNOFF_MODE and
# leaves both inputs free, so that the shift paths through the same registers get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# ports by interface
set event_inputs [get_ports {evt_valid evt_x* evt_y* evt_pol evt_window_end}]
set event_outputs [get_ports evt_ready]
set spike_inputs [get_ports spk_ready]
set spike_outputs [get_ports {spk_valid spk_x* spk_y* spk_ch* spk_window_end}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set resets [get_ports {rst_n cfg_rst_n}]
set clocks [get_ports {clk cfg_clk}]

# neighbours
set_driving_cell -lib_cell sg13g2_buf_2 -pin X \
  [concat $clocks $resets $event_inputs $spike_inputs $register_inputs $test_inputs]
set_load 0.010 $event_outputs
set_load 0.050 $spike_outputs
set_load 0.020 $register_outputs
set_load 0.020 $test_outputs
set_max_fanout 8 [current_design]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set configuration_clock [at_mean_arrival cfg_clk]

# event input
set_input_delay {*}$core_clock -max 3.9 $event_inputs
set_input_delay {*}$core_clock -min 0.0 $event_inputs
set_output_delay {*}$core_clock -max 3.9 $event_outputs
set_output_delay {*}$core_clock -min 0.0 $event_outputs

# spike output
set_input_delay {*}$core_clock -max 4.9 $spike_inputs
set_input_delay {*}$core_clock -min 0.0 $spike_inputs
set_output_delay {*}$core_clock -max 4.9 $spike_outputs
set_output_delay {*}$core_clock -min 0.0 $spike_outputs

# register port
set_input_delay {*}$configuration_clock -max 16.0 $register_inputs
set_input_delay {*}$configuration_clock -min 0.0 $register_inputs
set_output_delay {*}$configuration_clock -max 16.0 $register_outputs
set_output_delay {*}$configuration_clock -min 0.0 $register_outputs

# scan and test
# The chains run through functional registers, so their ports keep a quarter of the period here as in shift.
set_input_delay {*}$core_clock -max 2.4 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 2.4 $test_outputs
set_output_delay {*}$core_clock -min 0.0 $test_outputs

# crossings between clk and cfg_clk
# Each crossing enters a two-flop synchronizer or is a field held stable until a synchronized handshake samples
# it, so the clocks need no phase relation. One core period bounds every crossing, which keeps a held field
# settled well before the second synchronizer stage lets it be sampled.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# asynchronous resets
# Assertion has no clock relation and release passes a synchronizer, so the resets get a bound of one core
# period in place of a clocked budget.
set_max_delay 8.696 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
