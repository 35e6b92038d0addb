source flow/common.tcl

load_stage 5_scan_stitch
read_constraints
set block [block]

# REPAIR
# Every switching port gets a buffer of its own. The scan enable tree is repaired with its case
# analysis lifted, before the wires are estimated: the estimates leave a constant net without
# wires, which hid slews of 2 ns from repair.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
buffer_ports -inputs -outputs
unset_case_analysis [get_ports $scan_enable_port]
# A variant may lift the case analysis of other constant ports for the same repair.
if {[info exists repair_constant_ports]} {
    unset_case_analysis [get_ports $repair_constant_ports]
}
estimate_parasitics -placement
repair_design
puts "scan enable tree: [keep_scan_enable_tree 1] nets kept"
read_constraints

# SRAM CLOCK GATES
# A gate in front of a macro clock pin stands just outside the macro's halo, beside the pin, so
# that only the gate's short output wire is clocked at the port's accesses alone.
set margin [dbu [expr {$macro_halo + 2.0}]]
set sram_gates 0
foreach macro [macro_insts] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk0 clk1} || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} continue
        set gate [$driver getInst]
        set width [[$gate getMaster] getWidth]
        set height [[$gate getMaster] getHeight]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set sides [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin - $width}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin - $height}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
        $gate setLocation $x $y
        incr sram_gates
    }
}
puts "SRAM clock gates placed beside their pins: $sram_gates"

# LEGALIZE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# TIMING AT SS
lassign $cell_derate early late
set_timing_derate -early $early
set_timing_derate -late $late
set sram_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
lassign $sram_derate early late
set_timing_derate -cell_delay -early $early $sram_cells
set_timing_derate -cell_delay -late $late $sram_cells
estimate_parasitics -placement

set paths $report_dir/detail_place_paths.rpt
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 -format end > $paths
foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths
}

set summary $report_dir/detail_place.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -digits 3 >> $summary
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout >> $summary
set flops 0
set gates 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flops
    } elseif {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        incr gates
    }
}
set file [open $summary a]
puts $file "scan flops $flops, clock gates $gates, instances [llength [$block getInsts]]"
close $file

save_stage 6_detail_place
write_verilog -remove_cells [list $tap_master] $out_dir/6_detail_place.v
