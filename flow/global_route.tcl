source flow/common.tcl

load_corner_stage 8_1_spare_cells
set ::clock_tree_built 1
read_constraints
set block [block]
layout_hook layout_repair_settings

# GLOBAL ROUTE
# Signals and clocks stay on met1 to met4, and met5 carries the supply alone.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose

# ANTENNAS
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set pads [block_tie_pads]
detailed_placement
free_tie_pads $pads
check_placement -verbose
check_antennas

# REPORT
estimate_parasitics -global_routing
set summary $report_dir/global_route.rpt
set file [open $summary w]
foreach corner [list $slow_corner $fast_corner] {
    puts $file [format "%s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts $file "instances [llength [$block getInsts]]"
close $file
report_tns -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout >> $summary
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 -format end > $report_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -endpoint_path_count 1 -format end >> $report_dir/global_route_paths.rpt

save_stage 9_global_route
