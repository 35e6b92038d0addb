source /opt/signoff/sdc.tcl

set shift_period 50.0

# CLOCKS
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]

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
# Shift mode passes the reset pins around their synchronizers.
set_case_analysis 1 [get_ports test_mode]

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

# SCAN
# Chains 0 to 6 shift on clk and chain 7 on axi_clk. The tester takes a fifth of the shift period
# on each side.
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]
set tester_delay [expr {0.2 * $shift_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $tester_delay $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_input_delay {*}$axi_clock -max $tester_delay [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max $tester_delay $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_output_delay {*}$axi_clock -max $tester_delay [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0.0 [get_ports {scan_out[7]}]

# The tester drives the scan enable like any other scan input, so its fall ahead of the capture
# edge is timed through the enable tree to every scan flop and clock gate, on both clocks.
set_input_delay {*}$core_clock -max $tester_delay [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$axi_clock -max $tester_delay [get_ports scan_en] -add_delay
set_input_delay {*}$axi_clock -min 0.0 [get_ports scan_en] -add_delay

# FUNCTIONAL PORTS
# Their flops shift too, so the ports keep the tester's budget.
set core_inputs [get_ports {cls_valid cls_data* sch_ready sch_credit_valid sch_credit_queue*}]
set core_outputs [get_ports {cls_ready sch_valid sch_data* sch_queue* sch_beat* sch_link_up}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$core_clock -max $tester_delay $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $tester_delay $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$axi_clock -max $tester_delay $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max $tester_delay $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# RESETS
# The tester holds both resets inactive while it shifts. With test_mode high they bypass their
# synchronizers and would otherwise time as data into every register and the AXI ready outputs.
set_case_analysis 1 [get_ports {rst_n axi_rst_n}]
