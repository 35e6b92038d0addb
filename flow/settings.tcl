# KIT
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set top_module mre_top
set thread_count 8

# ROUTING LAYERS
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer met3

# WIRE RC
# Estimates use the RC of the calibre extraction rules that sign-off extracts with, maximum at ss
# and minimum at ff: resistance is the rules' own, capacitance a fit of the rules' extraction of a
# routed run (scripts/fit_layer_rc.py). The platform's values were 47 to 86 % low on resistance.
set layer_rc {
    ss_100C_1v60 {met1 {1.6647e-3 1.933e-4} met2 {1.6647e-3 1.759e-4} met3 {2.3224e-4 2.028e-4} met4 {2.3224e-4 1.756e-4}}
    ff_n40C_1v95 {met1 {9.367e-4 1.559e-4} met2 {9.367e-4 1.385e-4} met3 {1.2699e-4 1.598e-4} met4 {1.2699e-4 1.430e-4}}
}
set signal_rc_layers {met2 met3}
set clock_rc_layers {met3 met4}

# FLOORPLAN
set core_utilization 0.45
set utilization_tolerance 0.005
set core_aspect {4 3}                    ;# width to height
# The die margin holds only the pins' access wires and the met5 strap ends, since the grid has no
# ring. At least 10 um gives some 20 met2 and 14 met3 tracks before the first row, and the die then
# grows to a 4:3 rectangle.
set die_margin 10.0
set tap_distance 14.0

# Macro table of the plan. Each macro keeps a distance to a core edge or to a macro placed
# before it (west_of, above), so the arrangement follows the measured core: the ingress and AXI
# regions in the west take up any change of width, and the spine any change of height (the group
# table's middle position takes half of it, against a 2010 um plan height).
set plan_core_height 2010
set macros {
    u_queue_ram_lo  sky130_sram_2kbyte_1rw1r_32x512_8  MX  {east 60}                   {north 60}
    u_list_ram_hi   sky130_sram_2kbyte_1rw1r_32x512_8  MX  {west_of u_queue_ram_lo 60} {north 60}
    u_list_ram_lo   sky130_sram_2kbyte_1rw1r_32x512_8  MX  {west_of u_list_ram_hi 60}  {north 60}
    u_seq_ram       sky130_sram_2kbyte_1rw1r_32x512_8  R0  {east 60}                   {south 80}
    u_queue_ram_hi  sky130_sram_2kbyte_1rw1r_32x512_8  R0  {east 60}                   {above u_seq_ram 80}
    u_tmpl_ram_hi   sky130_sram_1kbyte_1rw1r_32x256_8  R0  {west_of u_seq_ram 60}      {south 80}
    u_tmpl_ram_lo   sky130_sram_1kbyte_1rw1r_32x256_8  R0  {west_of u_tmpl_ram_hi 60}  {south 80}
    u_group_ram     sky130_sram_1kbyte_1rw1r_32x256_8  R0  {west 60}                   {middle 1000}
}

# Macro tops sit 0.8 um above a multiple of 6.9 um, the offset at which SRAM columns routed
# cleanly on this kit. Left edges stay on the placement site grid.
set macro_grid 6.9
set macro_top_offset 0.8
set macro_halo 10.0
set macro_channel 60.0
set macro_channel_facing 80.0             ;# between two pin-dense edges
set macro_edge_gap 60.0
set macro_edge_gap_south 80.0             ;# AXI table bus along the south edge
set pin_dense_edge 16                     ;# signal pins that make an edge pin-dense
set channel_blockage_width 100.0          ;# narrower channels get a soft blockage

# Pin regions in die coordinates (um)
set pin_hor_layer met3
set pin_ver_layer met2
set clock_pin_offset 30.0                 ;# clk from the die's south edge, axi_clk from its west edge
set classifier_pin_limit 450.0
set scheduler_pin_span {u_queue_ram_hi u_queue_ram_lo}   ;# the head-buffer channel between them
set axi_pin_limit 800.0

# POWER GRID
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_strap {1.6 27.14 13.57}         ;# width pitch offset
set met5_strap {1.6 27.2 13.6}

# SCAN
set scan_chain_count 8
set scan_clock_chains {clk {0 1 2 3 4 5 6} axi_clk {7}}
set scan_enable_port scan_en
set scan_enable_fanout 24
set scan_enable_slew_margin 30           ;# percent kept free on the enable tree's nets
set scan_buffer sky130_fd_sc_hd__buf_4
set scan_column_width 40.0
# Flops of the reset synchronizers. The pattern also takes second stages, which only keeps chain
# ends further from the synchronizers.
set sync_stage_pattern {_reset_sync\.(first|second)_stage(\$|$)}

# GLOBAL PLACEMENT
set place_density 0.55

# DETAILED PLACEMENT
set cell_derate {0.95 1.05}
set sram_derate {0.90 1.10}
set report_path_count 10

# CORNERS
set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [list \
    ss_100C_1v60 $library_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    ff_n40C_1v95 $library_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

# CLOCK TREE
# A tighter limit took the builder's balanced tree from 2.8 to 3.4 ns of insertion.
set clock_tree_skew 0.3
# Register clock slew at ss; about 0.15 ns at the typical corner, the sign-off limit there.
set clock_tree_slew 0.22
set clock_tree_fanout 10                 ;# inner nets of 15 inverters reached 0.77 ns of slew at ss
set clock_net_slew 0.4                    ;# ns at ss on the estimate, at every tree net's loads
set clock_cluster_size 30                ;# against the builder's default, 3.4 ns fell to 2.5 ns
# Inverters alone. Left to itself the builder at times took buffer families for the trunk, whose
# 0.25 ns stages gave 4.3 ns of insertion at ss; inverters of 0.1 ns gave 2.8 ns on the same placement.
set clock_tree_cells {sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
# Repeaters along the trunk at most this far apart. The builder's own spacing left stages of 0.45 ns
# on 800 um wires; 400 um took the mean insertion at ss from 3.68 to 3.29 ns.
set clock_buffer_distance 400
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_2
set clock_fine_delay_cell sky130_fd_sc_hd__clkbuf_2
# From 2.54 to 2.86 in their ss to ff delay ratio, against about 2.7 for the clk tree.
set axi_delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
# Extracted less estimated difference of the axi_clk and clk means at ss and ff, read off the
# previous run of the same tree; the flow repeats, so this balances on extracted figures. The
# estimates use the slow corner's rules at both corners.
set axi_estimate_bias {-0.011 0.105}
set axi_chain_length 10
set axi_root_driver sky130_fd_sc_hd__clkbuf_4
set root_input_slew 0.4                  ;# ns at ss, at the axi_clk root's input
set clock_tap_tolerance 0.08             ;# mean arrivals are evened out to this
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set sram_feed_reach 100.0                ;# um from the feeding net's driver to the buffer
set sram_clock_tries 16
set sram_clock_levels 5                  ;# tree levels above a capture leaf that may feed the pin
set sram_input_slew 0.4                  ;# ns at ss, worst of the feed's inputs and the pin
# At the pin itself, since sign-off holds clock pins to 0.15 ns at tt and 0.4 here left 0.147 ns there.
set sram_pin_slew 0.2
set sram_early_weight 0.2                ;# an early pin against a late one, per ns

# TIMING REPAIR
set setup_margin 0.1
# 0.15 ns held hold at the fast corner on another sky130 top at sign-off.
set hold_margin 0.15
set output_hold_cell sky130_fd_sc_hd__dlygate4sd3_1
set output_hold_cells 4                  ;# at most, at each output

# SPARE CELLS
# One group holds what the largest likely fix takes: two register bits, their next-state and
# reset logic, a decode term, an enable or select, an inverted sense and a repeater. None is
# of a master that the kit update bans.
set spare_group {
    sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__xor2_2 sky130_fd_sc_hd__xnor2_2
    sky130_fd_sc_hd__nand3_2 sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2
    sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_prefix spare_g
set spare_cells_per_group 1500           ;# placed logic cells for each group, before any for reach
set spare_reach 250.0                    ;# um, Manhattan, from any logic cell to its nearest group
set spare_bin 20.0                       ;# um, logic cells are counted in bins of this size
set spare_clearance 10.0                 ;# um kept between groups, and from macro halos and blockages

# GLOBAL ROUTE
# Lower layers lose the most capacity to pin access and the rails.
set layer_adjustments {met1 0.3 met2 0.25 met3 0.1 met4 0.05}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# DETAILED ROUTE
set route_thread_count 8
set filler_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# EXTRACTION
set rc_max_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_min_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
