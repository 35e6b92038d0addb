source /opt/signoff/sdc.tcl

set core_period 9.765625
set axi_period 19.53125

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

# The divider in the clock generator delays axi_clk by 0 to 0.8 ns behind clk at the pins. Early and
# late source latencies span that window, so each crossing direction is timed at its worse end.
set_clock_latency -source -early 0.0 [get_clocks axi_clk]
set_clock_latency -source -late 0.8 [get_clocks axi_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan shift enable low, which also frees the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes the resets through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only.
set sram_masters [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early 0.90 $sram_masters
set_timing_derate -cell_delay -late 1.10 $sram_masters

# ENVIRONMENT
set data_inputs [get_ports -filter "direction == input" {rst_n axi_rst_n test_mode scan_en scan_in* cls_* sch_* s_axi_*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk axi_clk}]
set_load 0.010 [all_outputs]

# SRAM PINS
# The macros' Liberty limits address and mask slew to 0.04 ns, which no cell meets, and repair
# works from a copy without that limit. This design-wide limit holds those pins instead, at the
# 0.5 ns that the macros' Liberty gives their other inputs.
set_max_transition 0.5 [current_design]

# CLASSIFIER
set core_clock [at_mean_arrival clk]
set classifier_inputs [get_ports {cls_valid cls_data*}]
set_input_delay {*}$core_clock -max 4.4 $classifier_inputs
set_input_delay {*}$core_clock -min 0.0 $classifier_inputs
set_output_delay {*}$core_clock -max 4.88 [get_ports cls_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports cls_ready]

# SCHEDULER
set scheduler_inputs [get_ports {sch_ready sch_credit_valid sch_credit_queue*}]
set scheduler_outputs [get_ports {sch_valid sch_data* sch_queue* sch_beat* sch_link_up}]
set_input_delay {*}$core_clock -max 4.0 $scheduler_inputs
set_input_delay {*}$core_clock -min 0.0 $scheduler_inputs
set_output_delay {*}$core_clock -max 4.88 $scheduler_outputs
set_output_delay {*}$core_clock -min 0.0 $scheduler_outputs

# AXI4-LITE
set axi_clock [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_clock -max 8.0 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 8.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# SCAN
# Chains 0 to 6 shift on clk and chain 7 on axi_clk. The chain ends stay timed in this mode,
# with the budgets of the scheduler ports.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 4.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_input_delay {*}$axi_clock -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max 4.88 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_output_delay {*}$axi_clock -max 4.88 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asynchronous at the pins and reach only the first stage of their two-flop
# synchronizers in this mode, since the test-mode bypass is held off. A zero input delay gives the
# pin an arrival, the bound keeps its wire to the first stage short, and the hold check is dropped
# because the synchronizer takes any arrival.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_n]
set reset_ports [get_ports {rst_n axi_rst_n}]
set reset_first_stages [get_cells {u_core_reset_sync.first_stage* u_axi_reset_sync.first_stage*}]
set_max_delay -ignore_clock_latency 5.0 -from $reset_ports -to $reset_first_stages
set_false_path -hold -from $reset_ports
