source flow/common.tcl
source eco/settings.tcl
source eco/rebuild.tcl

# FROZEN LAYOUT UNDER THE UPDATED TECHNOLOGY
read_corner_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [file join $macro_dir $master.lef]
}
read_def $frozen_dir/$frozen_stage.def
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
source eco/settings.tcl
set_calibre_rc
set block [block]
set db [ord::get_db]
set report {}

# The DEF carries no global connection rules, which new cells and fill need.
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}

# Fill goes back in at the end, so fillers are no part of the change.
remove_fillers

# SPARE CELLS
# The DEF carries no dont-touch setting, so the spares, their ties and tie nets get it again, and
# repair leaves them for a later metal-only fix.
set spares 0
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} continue
    incr spares
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match ${spare_prefix}* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
lappend report "$spares spare cells and ties kept as placed"

# START STATE
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
global_route -start_incremental

set changed {}

# SCAN ENABLE TREE
# The frozen flow repairs the enable tree with its case analysis lifted, before routing. Under the
# updated capacitance three clock-gate enable pins reached 0.507 ns of slew at ss against the
# 0.5 ns limit, so the tree's drivers are sized up within their family, on the frozen wires
# extracted by the updated rules, until their loads are under eco_scan_enable_slew. This comes
# first, while the wires are still those of the frozen layout.
extract_parasitics -ext_model_file $rc_max_rules
write_spef $out_dir/eco_swap_$slow_corner.spef
read_spef -corner $slow_corner $out_dir/eco_swap_$slow_corner.spef
unset_case_analysis [get_ports $scan_enable_port]
proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
set enable_sized 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(.*__(?:clk)?(?:buf|inv)_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} continue
        set output [lindex [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        lappend nets [$output getNet]
        while {[load_slew [$output getNet]] > $eco_scan_enable_slew} {
            set larger {}
            foreach candidate {2 4 6 8 12 16} {
                if {$candidate > $size && [$db findMaster $family$candidate] ne "NULL" && "$family$candidate" ni $banned_cells} {
                    set larger $candidate
                    break
                }
            }
            if {$larger eq ""} break
            $inst swapMaster [$db findMaster $family$larger]
            set size $larger
            dict set changed [$inst getName] 1
            incr enable_sized
        }
    }
}
set_case_analysis 0 [get_ports $scan_enable_port]
lappend report "$enable_sized scan enable drivers sized up for slew"

# BANNED CELLS
# Same function and pins at the next drive, so the master is swapped in place.
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $replacements $master]} continue
    $inst swapMaster [$db findMaster [dict get $replacements $master]]
    dict set changed [$inst getName] 1
    dict incr counts $master
}

# A222OI REBUILD
foreach {name parts} [rebuild_a222oi $block $db $a222_first $a222_second] {
    foreach part $parts {
        dict set changed $part 1
    }
    dict incr counts sky130_fd_sc_hd__a222oi_1
}
global_connect

# LEGALIZE
# Only the swapped and new cells may move, so unchanged cells are locked around the legalizer.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set pads [block_tie_pads]
detailed_placement
free_tie_pads $pads
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES
# Nets on a pin that changed or moved lose their wires and are routed again.
set touched {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed_here [dict exists $changed $name]
    if {!$changed_here && [dict exists $start $name]} {
        lassign [dict get $start $name] master location orient
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            set changed_here 1
            incr moved
        }
    }
    if {!$changed_here} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_swap_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# REPORT
dict for {master count} $counts {
    lappend report [format "%-36s %5d replaced" $master $count]
}
lappend report "[dict size $changed] cells changed, $moved unchanged cells moved, [dict size $touched] nets routed again"
set file [open $report_dir/eco_swap.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

save_stage eco_1_swap
