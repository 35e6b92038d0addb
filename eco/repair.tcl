source flow/common.tcl
source eco/settings.tcl

load_corner_stage eco_1_swap
set ::clock_tree_built 1
read_constraints
source eco/settings.tcl
set_calibre_rc
set_dont_use $dont_use
set block [block]
set report {}
layout_hook layout_repair_settings

# PARASITICS
# Extracted by the updated rules, maximum RC at ss and minimum at ff
foreach {corner rules} [list $slow_corner $rc_max_rules $fast_corner $rc_min_rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/eco_repair_$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $out_dir/eco_repair_$corner.spef
}
lappend report [format "before repair: setup WNS %.3f ns, hold WNS %.3f ns" [worst_slack -max] [worst_slack -min]]

# AXI CLOCK ROOT
# The updated capacitance slows the long clk tree more than the short axi_clk tree, and the impact
# record found axi_clk 0.216 ns ahead of clk at ss. The delay cells at the axi_clk root are
# changed until the worse corner is best, starting from the clock report's signed figures on the
# frozen layout under the updated views. The late mean moves with ss and the early one with ff.
proc signed_match {file_name} {
    set text [read [open $file_name]]
    if {![regexp {axi_clk mean \(([-0-9.]+)\) against clk mean \(([-0-9.]+)\)} $text -> axi clk]} {
        error "$file_name has no axi_clk figure"
    }
    expr {$axi - $clk}
}
set start_errors [list [signed_match $impact_dir/reports/clock_report_11_final_$slow_corner.rpt] \
    [signed_match $impact_dir/reports/clock_report_11_final_$fast_corner.rpt]]

set axi_registers {}
foreach pin [all_registers -clock axi_clk -clock_pins] {
    set cell [get_property $pin instance]
    if {![get_property $cell is_macro] && ![string match *sdlclkp* [get_property $cell ref_name]]} {
        lappend axi_registers [get_full_name $pin]
    }
}
proc axi_means {} {
    set late [lmap pin $::axi_registers { get_property [get_pins $pin] arrival_max_rise }]
    set early [lmap pin $::axi_registers { get_property [get_pins $pin] arrival_min_rise }]
    list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
}
set start_means [axi_means]
proc axi_worst {} {
    lassign [axi_means] late early
    lassign $::start_means start_late start_early
    lassign $::start_errors slow fast
    tcl::mathfunc::max [expr {abs($slow + $late - $start_late)}] [expr {abs($fast + $early - $start_early)}]
}

set chain [lmap inst [$block getInsts] { expr {[regexp {^axi_clock_delay_} [$inst getName]] ? [$inst getName] : [continue]} }]
set start_worst [axi_worst]
set swaps 0
set improved 1
while {$improved && $swaps < 10} {
    set improved 0
    set best [list [axi_worst] {} {}]
    foreach name $chain {
        set original [[[$block findInst $name] getMaster] getName]
        foreach master $axi_delay_cells {
            if {$master eq $original} continue
            replace_cell $name $master
            set worst [axi_worst]
            if {$worst < [lindex $best 0] - 0.002} {
                set best [list $worst $name $master]
            }
            replace_cell $name $original
        }
    }
    if {[lindex $best 1] ne ""} {
        replace_cell [lindex $best 1] [lindex $best 2]
        incr swaps
        set improved 1
    }
}
lappend report [format "axi_clk against clk: %+.3f ns at ss, %+.3f ns at ff on the frozen layout; worst %.3f ns, %.3f ns after %d swaps" \
    {*}$start_errors $start_worst [axi_worst] $swaps]
foreach name $chain {
    [$block findInst $name] setDoNotTouch 1
}

# ROUTED REPAIR
# Slew, setup and hold on wires extracted by the updated rules, without the banned cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
detailed_route -output_drc $report_dir/eco_repair_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set pads [block_tie_pads]
layout_hook layout_routed_repair $setup_margin $eco_hold_margin $rc_max_rules $min_routing_layer $max_routing_layer
free_tie_pads $pads
check_antennas

set file [open $report_dir/eco_repair.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

save_stage eco_2_repair
