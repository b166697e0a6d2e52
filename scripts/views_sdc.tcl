# run as: ODB=... SPEF=... LIBERTY="CELLS SRAM" CORNER=slow_1p08V_125C MODE=func REPORT=.../report.json \
#   SDC_OUT=... [MODEL_SDC=...] [FUNC_SDC=constraints/func_115.sdc] openroad -exit -no_init scripts/views_sdc.tcl
package require json
set mode $::env(MODE)
set corner $::env(CORNER)
set spef [file normalize $::env(SPEF)]
set report [file normalize $::env(REPORT)]
set sdc_out [file normalize $::env(SDC_OUT)]
if {[info exists ::env(MODEL_SDC)]} {
  set model_sdc [file normalize $::env(MODEL_SDC)]
}

# the session as the committed constraints expect it
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
cd [file dirname [file dirname [file normalize [info script]]]]
if {$mode eq "func" && [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  source $::env(FUNC_SDC)
} else {
  source constraints/$mode.sdc
}
read_spef $spef

# The functional constraints bound the crossings and resets by the core clock's period.
set period [format %.3f [get_property [get_clocks clk] period]]

# clock arrivals
# The committed constraints count each budget from the register nearest the mean clock arrival, and the timer
# takes that register's late arrival for a max delay and its early arrival for a min delay. Both are folded
# into the numbers below, which keeps the port timing as signed off.
set channel [open $report]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel
foreach clock {clk cfg_clk} {
  set key clock_arrival_${clock}_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    error "$report has no figure $key"
  }
  set mean($clock) [mean_clock_arrival $clock]
  if {abs($mean($clock) - [dict get $figures $key]) > 0.005} {
    error "the mean arrival of $clock is $mean($clock) ns here and [dict get $figures $key] ns in the sign-off run"
  }
  set reference [lindex [at_mean_arrival $clock] 3]
  set late($clock) [get_property $reference arrival_max_rise]
  set early($clock) [get_property $reference arrival_min_rise]
  puts [format "views_sdc: %s %s mean %.4f ns (sign-off %.4f), late %.4f and early %.4f at %s" $mode $clock \
    $mean($clock) [dict get $figures $key] $late($clock) $early($clock) [get_full_name $reference]]
}

proc budgets {clock input_max output_max inputs outputs} {
  set late $::late($clock)
  set early $::early($clock)
  set lines {}
  set line "set_%s_delay -clock %s -%s %.3f \[get_ports {%s}\]"
  if {$inputs ne ""} {
    lappend lines [format $line input $clock max [expr {$input_max + $late}] $inputs]
    lappend lines [format $line input $clock min $early $inputs]
  }
  if {$outputs ne ""} {
    lappend lines [format $line output $clock max [expr {$output_max - $late}] $outputs]
    lappend lines [format $line output $clock min [expr {-$early}] $outputs]
  }
  join $lines \n
}

set event_inputs {evt_valid evt_x[*] evt_y[*] evt_pol evt_window_end}
set spike_outputs {spk_valid spk_x[*] spk_y[*] spk_ch[*] spk_window_end}
set register_inputs {reg_req reg_we reg_addr[*] reg_wdata[*]}
set register_outputs {reg_ack reg_rdata[*]}
set test_inputs {scan_en test_mode scan_in[*]}
set replacements [list \
  @ARRIVALS@ [format "%.3f and %.3f ns for clk and %.3f and %.3f ns for cfg_clk" \
    $late(clk) $early(clk) $late(cfg_clk) $early(cfg_clk)] \
  @EVENT@ [budgets clk 3.9 3.9 $event_inputs evt_ready] \
  @SPIKE@ [budgets clk 4.9 4.9 spk_ready $spike_outputs] \
  @REGISTER@ [budgets cfg_clk 16.0 16.0 $register_inputs $register_outputs] \
  @TEST@ [budgets clk 2.4 2.4 $test_inputs {scan_out[*]}] \
  @SCAN@ [budgets clk 10.0 10.0 $test_inputs {scan_out[*]}] \
  @PERIOD@ $period]

set template(func) {# clocks
create_clock -name clk -period @PERIOD@ [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_propagated_clock [all_clocks]

# margins and variation
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# The functional mode holds scan off and keeps the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# neighbours
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk cfg_clk rst_n cfg_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {evt_valid evt_x[*] evt_y[*] evt_pol evt_window_end spk_ready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en test_mode scan_in[*]}]
set_load 0.010 [get_ports evt_ready]
set_load 0.050 [get_ports {spk_valid spk_x[*] spk_y[*] spk_ch[*] spk_window_end}]
set_load 0.020 [get_ports {reg_ack reg_rdata[*]}]
set_load 0.020 [get_ports {scan_out[*]}]
set_max_fanout 8 [current_design]

# port budgets
# Each budget counts from the mean clock arrival at the registers. The late and early arrivals of the register
# nearest that mean are added to the input delays and taken from the output delays. At this corner they are
# @ARRIVALS@.

# event input
@EVENT@

# spike output
@SPIKE@

# register port
@REGISTER@

# scan and test
# The chains run through functional registers, so their ports keep a quarter of the period here as in shift.
@TEST@

# crossings between clk and cfg_clk
# Each crossing enters a two-flop synchronizer or is a field held stable until a synchronized handshake samples
# it, so the clocks need no phase relation. One core period bounds every crossing, which keeps a held field
# settled well before the second synchronizer stage lets it be sampled.
set_max_delay @PERIOD@ -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay @PERIOD@ -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# asynchronous resets
# Assertion has no clock relation and release passes a synchronizer, so the resets get a bound of one core
# period in place of a clocked budget.
set_max_delay @PERIOD@ -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
}

set template(shift) {# shift clocks
# The tester drives both clock pins at 25 MHz in phase, so the chains cross between the two trees on one time base.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_propagated_clock [all_clocks]

# margins and variation
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Shift selects the scan input of every register and opens every clock gate, and test_mode takes both resets
# past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# neighbours
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk cfg_clk rst_n cfg_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {evt_valid evt_x[*] evt_y[*] evt_pol evt_window_end spk_ready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en test_mode scan_in[*]}]
set_load 0.010 [get_ports evt_ready]
set_load 0.050 [get_ports {spk_valid spk_x[*] spk_y[*] spk_ch[*] spk_window_end}]
set_load 0.020 [get_ports {reg_ack reg_rdata[*]}]
set_load 0.020 [get_ports {scan_out[*]}]
set_max_fanout 8 [current_design]

# port budgets
# Each budget counts from the mean clock arrival at the registers. The late and early arrivals of the register
# nearest that mean are added to the input delays and taken from the output delays. At this corner they are
# @ARRIVALS@.

# scan ports, a quarter of the shift period each way
@SCAN@

# event input
@EVENT@

# spike output
@SPIKE@

# register port
@REGISTER@

# functional crossings
# A register loads its scan input while scan_en is 1, so the functional data pins capture nothing in this mode.
# The timer still checks them, and a synchronizer's first stage would then fail hold between the two trees.
# These paths keep a bound of one shift period and lose their hold check. The scan inputs and the chains' lockup
# latches, which do cross between the clocks here, stay fully timed.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] \
  -to [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "lib_pin_name == D"]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks cfg_clk] \
  -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins -of_objects [all_registers -clock cfg_clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks cfg_clk] \
  -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]

# asynchronous resets
# Assertion has no clock relation, so the resets get a bound of one core period in place of a clocked budget.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
}

set channel [open $sdc_out w]
puts $channel "# antlia_sce hand-off constraints, mode $mode, corner $corner"
puts $channel "# written by scripts/views_sdc.tcl from the sign-off extraction and the committed constraints"
puts $channel ""
puts -nonewline $channel [string map $replacements $template($mode)]
close $channel

# constraints for the timing model
# The model is written with no driving cell, which the timer would count into every arc, so each input port
# gets the transition that its sg13g2_buf_2 gives here instead. Scan is left free, so the model holds the arcs
# of both modes.
if {[info exists ::env(MODEL_SDC)]} {
  set channel [open $model_sdc w]
  puts $channel "create_clock -name clk -period $period \[get_ports clk\]"
  puts $channel "create_clock -name cfg_clk -period 40.0 \[get_ports cfg_clk\]"
  puts $channel "set_propagated_clock \[all_clocks\]"
  foreach port [all_inputs] {
    if {[get_property $port direction] ne "input"} continue
    foreach side {max min} {
      foreach edge {rise fall} {
        puts $channel [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $side \
          [get_property $port slew_${side}_$edge] [get_full_name $port]]
      }
    }
  }
  puts $channel "set_max_delay $period -ignore_clock_latency -from \[get_clocks clk\] -to \[get_clocks cfg_clk\]"
  puts $channel "set_max_delay $period -ignore_clock_latency -from \[get_clocks cfg_clk\] -to \[get_clocks clk\]"
  puts $channel "set_false_path -hold -from \[get_clocks clk\] -to \[get_clocks cfg_clk\]"
  puts $channel "set_false_path -hold -from \[get_clocks cfg_clk\] -to \[get_clocks clk\]"
  puts $channel "set_max_delay $period -ignore_clock_latency -from \[get_ports {rst_n cfg_rst_n}\]"
  puts $channel "set_false_path -hold -from \[get_ports {rst_n cfg_rst_n}\]"
  close $channel
}
