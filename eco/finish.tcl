source flow/common.tcl
source eco/settings.tcl

load_corner_stage eco_2_repair
set block [block]

# ANTENNAS
# Rerouted nets can break the ratios again, so repair and route are repeated until none is left.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas]
    if {![string is integer -strict $violations]} {
        error "check_antennas gave no count"
    }
    if {$violations == 0} break
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/eco_antenna_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# CHECKS
set summary $report_dir/eco_finish.rpt
check_antennas
detailed_route -check_only -output_drc $report_dir/eco_finish_drc.rpt
set file [open $summary w]
puts $file "instances [llength [$block getInsts]]"
close $file
report_design_area >> $summary

save_stage eco_final
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $out_dir/eco_final.v
