source flow/common.tcl

load_corner_stage 9_global_route
set ::clock_tree_built 1
read_constraints
set_thread_count $route_thread_count
layout_hook layout_repair_settings

# GUIDES
# The saved database keeps no guides, so the global route is run again with the same settings.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100

# DETAILED ROUTE
detailed_route -output_drc $report_dir/detail_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# ROUTED REPAIR
# On extracted wires at maximum RC, where the tool has a repair of its own for routed designs
set pads [block_tie_pads]
layout_hook layout_routed_repair $setup_margin $hold_margin $rc_max_rules $min_routing_layer $max_routing_layer
free_tie_pads $pads
check_antennas

save_stage 10_detail_route
