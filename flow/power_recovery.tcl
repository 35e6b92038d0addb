source flow/common.tcl

load_corner_stage 10_detail_route
set ::clock_tree_built 1
read_constraints
set_thread_count $route_thread_count
set block [block]
set report {}

# PARASITICS
# Maximum RC at ss and minimum at ff, on the routed wires
proc read_extracted {tag} {
    foreach {corner rules} [list $::slow_corner $::rc_max_rules $::fast_corner $::rc_min_rules] {
        extract_parasitics -ext_model_file $rules
        write_spef $::out_dir/power_recovery_${tag}_$corner.spef
    }
    foreach corner [list $::slow_corner $::fast_corner] {
        read_spef -corner $corner $::out_dir/power_recovery_${tag}_$corner.spef
    }
}

proc slacks {} {
    list [worst_slack -max -corner $::slow_corner] [worst_slack -min -corner $::fast_corner]
}

read_extracted before
lassign [slacks] setup_before hold_before
set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set area_before [rsz::design_area]
lappend report [format "before: setup WNS %.3f ns at ss, hold WNS %.3f ns at ff" $setup_before $hold_before]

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

# CLOCK TREE
# The repair takes tree buffers for logic, and a resized register's clock net is routed again.
# Its first trial took insertion at ss from 3.06 to 3.52 ns, so every cell on a clock net, driver
# or register, is kept for the stage.
set kept {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
lappend report "[llength $kept] cells on clock nets kept for the stage"

# SIZING
# The resizer's own recovery took back all of its changes whenever one endpoint ended a few ps
# under its margin, which on three layouts left nothing recovered. Here a cell goes one drive
# down in its family where the worst path through it has recovery_slack to spare, in rounds of
# falling thresholds. A round stands only while setup at ss keeps the floor with
# recovery_setup_guard in hand for the new routes, and a cell whose loads then see more than
# recovery_slew goes back.
set db [ord::get_db]
set families {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {$name in $dont_use || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} $name -> family drive]} continue
        dict lappend families $family $drive
    }
}

proc smaller_master {name} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} $name -> family drive]} {
        return ""
    }
    set lower [lsort -integer -decreasing [lmap other [dict get $::families $family] { expr {$other < $drive ? $other : [continue]} }]]
    expr {[llength $lower] ? "$family[lindex $lower 0]" : ""}
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

# A driver of a macro pin keeps its size: one sized down on a long met4 net into an SRAM data pin
# broke the antenna rule at sign-off (ratio 598 against 400), which the layout's own check passed.
proc drives_macro {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

proc load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {[llength $pin]} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}

set sized {}
foreach threshold $recovery_slack {
    set round {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [dict exists $sized [$inst getName]] || [drives_macro $inst]} continue
        set smaller [smaller_master [[$inst getMaster] getName]]
        if {$smaller eq ""} continue
        set pin [output_pin $inst]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack == "INF" || $slack < $threshold} continue
        dict set round [$inst getName] [list [[$inst getMaster] getName] $smaller]
    }
    dict for {name masters} $round {
        replace_cell $name [lindex $masters 1]
    }

    # Cells of the round on paths that now fall under the floor and guard go back, a few times
    # over, since each undo moves the slack of its neighbours.
    set bar [expr {$recovery_setup_floor + $recovery_setup_guard}]
    set undone 0
    for {set pass 0} {$pass < 6} {incr pass} {
        set late {}
        dict for {name masters} $round {
            set slack [get_property [output_pin [$block findInst $name]] slack_max]
            if {$slack ne "" && $slack != "INF" && $slack < $bar} {
                lappend late $name
            }
        }
        if {![llength $late]} break
        foreach name $late {
            replace_cell $name [lindex [dict get $round $name] 0]
            dict unset round $name
        }
        incr undone [llength $late]
    }
    set setup [worst_slack -max -corner $slow_corner]
    if {$setup < $bar} {
        dict for {name masters} $round {
            replace_cell $name [lindex $masters 0]
        }
        lappend report [format "threshold %.2f ns: %d cells taken back, setup would be %.3f ns" $threshold [dict size $round] $setup]
        continue
    }
    set back 0
    dict for {name masters} $round {
        if {[load_slew [$block findInst $name]] > $recovery_slew} {
            replace_cell $name [lindex $masters 0]
            dict unset round $name
            incr back
        }
    }
    set sized [dict merge $sized $round]
    lappend report [format "threshold %.2f ns: %d cells one drive down, %d back for setup, %d back for slew, setup %.3f ns at ss" \
        $threshold [dict size $round] $undone $back [worst_slack -max -corner $slow_corner]]
}

set changed {}
set counts {down 0 up 0 same 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        error "power recovery added $name"
    }
    set master [[$inst getMaster] getName]
    set before [lindex [dict get $start $name] 0]
    if {$master ne $before} {
        dict set changed $name 1
        regexp {_([0-9]+)$} $before -> old_drive
        regexp {_([0-9]+)$} $master -> new_drive
        dict incr counts [expr {$new_drive < $old_drive ? "down" : ($new_drive > $old_drive ? "up" : "same")}]
    }
}
if {[llength [$block getInsts]] != [dict size $start]} {
    error "power recovery removed [expr {[dict size $start] - [llength [$block getInsts]]}] cells"
}

foreach inst $kept {
    $inst setDoNotTouch 0
}

# LEGALIZE AND ROUTE
# Only the given cells may move, and nets on a pin that changed or moved are routed again.
proc place_and_route {changed} {
    set block [block]
    set start {}
    set locked {}
    foreach inst [$block getInsts] {
        dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient]]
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

    set touched {}
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set changed_here [dict exists $changed $name]
        if {!$changed_here && [dict get $start $name] ne [list [$inst getLocation] [$inst getOrient]]} {
            set changed_here 1
            incr moved
        }
        if {!$changed_here} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK"} {
                error "power recovery changed [$inst getName] on clock net [$net getName]"
            }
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
    detailed_route -output_drc $::report_dir/power_recovery_drc.rpt -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer -verbose 1
    check_antennas
    list $moved [dict size $touched]
}

lassign [place_and_route $changed] moved touched
read_extracted routed

# Routed wires can still slow a sized cell's loads past the estimate, so such cells go back.
global_route -start_incremental
set reverted {}
dict for {name masters} $sized {
    if {[load_slew [$block findInst $name]] > $recovery_routed_slew} {
        replace_cell $name [lindex $masters 0]
        dict set reverted $name 1
        dict unset changed $name
        dict incr counts down -1
    }
}
if {[dict size $reverted]} {
    lassign [place_and_route $reverted] moved_again touched_again
    incr moved $moved_again
    incr touched $touched_again
} else {
    global_route -end_incremental
}
lappend report "[dict size $reverted] cells back after routing for slew over [format %.2f $recovery_routed_slew] ns at their loads"

# FLOORS
# The stage fails rather than hand on a layout under the floors.
read_extracted after
lassign [slacks] setup_after hold_after
set limits_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
lappend report "slew and capacitance violations: [join $limits_before /] before, [join $limits_after /] after"
lappend report [format "after: setup WNS %.3f ns at ss, hold WNS %.3f ns at ff" $setup_after $hold_after]
lappend report [format "cell area %.0f um2 before, %.0f um2 after" [expr {$area_before * 1e12}] [expr {[rsz::design_area] * 1e12}]]
lappend report "[dict size $changed] cells resized, $moved unchanged cells moved, $touched nets routed again"
lappend report "  [dict get $counts down] to a lower drive, [dict get $counts up] to a higher one, [dict get $counts same] to another cell of the same drive"
set file [open $report_dir/power_recovery.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
if {[lindex $limits_after 0] > [lindex $limits_before 0] || [lindex $limits_after 1] > [lindex $limits_before 1]} {
    report_check_types -max_slew -max_capacitance -violators -digits 3
    error "power recovery broke slew or capacitance limits"
}
if {$setup_after < $recovery_setup_floor || $hold_after < $recovery_hold_floor} {
    error [format "power recovery left setup %.3f ns at ss and hold %.3f ns at ff, under the floors of %.2f and %.2f ns" \
        $setup_after $hold_after $recovery_setup_floor $recovery_hold_floor]
}

save_stage 10_1_power_recovery
