source flow/settings.tcl
# A variant of the design, such as a speed grade, changes some settings after the flow's own.
proc source_variant_settings {} {
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        uplevel #0 [list source $::env(PNR_SETTINGS)]
    }
}
source_variant_settings

set out_dir $::env(PNR_OUT)
set macro_dir $out_dir/macros
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $thread_count

# Steps that only some tools offer come from the hook file of the tool in use, and are skipped
# where it has none.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

proc layout_hook {name args} {
    if {[info commands $name] eq ""} {
        puts "no $name in this tool, step skipped"
        return
    }
    $name {*}$args
}

proc read_libraries {} {
    foreach lib [concat [list $::cell_lib] [lmap master $::sram_masters { file join $::macro_dir $master.lib }]] {
        read_liberty $lib
    }
}

# The SRAMs have a typical view only, which serves at both corners under the SDC's derate.
proc read_corner_libraries {} {
    set ::two_corners 1
    define_corners {*}[dict keys $::corner_libs]
    dict for {corner lib} $::corner_libs {
        read_liberty -corner $corner $lib
        foreach master $::sram_masters {
            read_liberty -corner $corner [file join $::macro_dir $master.lib]
        }
    }
}

# Sessions with both corners get each corner's values, single-corner sessions those of their own
# corner (PNR_CORNER, else the slow one, whose library they read).
proc set_calibre_rc {} {
    if {[info exists ::two_corners]} {
        set corners [dict keys $::layer_rc]
    } elseif {[info exists ::env(PNR_CORNER)]} {
        set corners [list $::env(PNR_CORNER)]
    } else {
        set corners [list $::slow_corner]
    }
    foreach corner $corners {
        set scope [expr {[info exists ::two_corners] ? [list -corner $corner] : {}}]
        dict for {layer values} [dict get $::layer_rc $corner] {
            lassign $values resistance capacitance
            set_layer_rc {*}$scope -layer $layer -resistance $resistance -capacitance $capacitance
        }
        set_wire_rc {*}$scope -signal -layers $::signal_rc_layers
        set_wire_rc {*}$scope -clock -layers $::clock_rc_layers
    }
}

proc read_physical {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters {
        read_lef [file join $::macro_dir $master.lef]
    }
}

proc load_stage {name} {
    read_libraries
    read_db [file join $::out_dir $name.odb]
    set_dont_use $::dont_use
}

proc load_corner_stage {name} {
    read_corner_libraries
    read_db [file join $::out_dir $name.odb]
    set_dont_use $::dont_use
}

proc save_stage {name} {
    write_db [file join $::out_dir $name.odb]
    write_def [file join $::out_dir $name.def]
}

# Any warning while the SDC is read fails the stage, because a constraint that matches nothing
# only warns. So do unconstrained endpoints.
proc read_constraints {} {
    sta::redirect_string_begin
    read_sdc $::env(PNR_SDC)
    set warnings [sta::redirect_string_end]
    if {[string trim $warnings] ne ""} {
        puts $warnings
        error "the constraints left warnings"
    }
    # The SDC runs at global level and may reuse a settings name
    uplevel #0 source flow/settings.tcl
    source_variant_settings

    set ::env(MIN_ROUTING_LAYER) $::min_routing_layer
    set ::env(MAX_ROUTING_LAYER) $::max_routing_layer
    set ::env(MIN_CLK_ROUTING_LAYER) $::min_clock_layer
    source $::platform_dir/setRC.tcl
    set_calibre_rc

    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set unconstrained [sta::redirect_string_end]
    # Behind the tree the timer also lists input ports that reach nothing (unused bits of a bus),
    # which have no path to time.
    # Spare flops have their clock pins tied, so their data pins are never timed.
    set left {}
    foreach line [lrange [split [string trim $unconstrained] \n] 1 end] {
        set name [string trim $line]
        if {[string match ${::spare_prefix}* $name]} continue
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
            ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} continue
        lappend left $name
    }
    if {[llength $left]} {
        puts $unconstrained
        error "unconstrained endpoints: [lrange $left 0 9]"
    }
}

# The scan enable tree is kept from repair, which sees only a constant there in the functional
# mode and took out its buffers; it is repaired on its own with the case analysis lifted.
proc keep_scan_enable_tree {keep} {
    set nets [list [[[block] findBTerm $::scan_enable_port] getNet]]
    set count 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        $net setDoNotTouch $keep
        incr count
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(clk)?(buf|bufbuf|bufinv|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
            $inst setDoNotTouch $keep
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $count
}

proc repair_scan_enable_tree {} {
    keep_scan_enable_tree 0
    unset_case_analysis [get_ports $::scan_enable_port]
    estimate_parasitics -placement
    # Routing added up to 30 % to these nets' slew after the estimate.
    repair_design -slew_margin $::scan_enable_slew_margin
    keep_scan_enable_tree 1
}

proc block {} {
    ord::get_db_block
}

proc microns {dbu} {
    expr {$dbu / double([[block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[block] getDbUnitsPerMicron])}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# An instance path fragment matches whole names between the netlist's separators.
proc find_macro {fragment master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[regexp "(^|\[./\])[string map {[ \\[ ] \\]} $fragment](\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $fragment ($master_name): [llength $found] instances match"
    }
    lindex $found 0
}

proc macro_insts {} {
    lmap inst [[block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }
}

# Scan twin of a flop master: sky130_fd_sc_hd__dfxtp_1 -> sdfxtp_1, edfxtp_1 -> sedfxtp_1
proc scan_twin {master_name} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> prefix base]} {
        return ""
    }
    return ${prefix}s$base
}

# The legalizer pads movable tie cells alone. The sites beside a spare's fixed tie cell are
# blocked while it runs, so that no cell is moved against it (conb_1 beside some cells breaks
# npc.2).
proc block_tie_pads {} {
    set block [block]
    set blockages {}
    set pad [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    foreach inst [$block getInsts] {
        if {![string match ${::spare_prefix}*_tie* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $pad}] [$box yMin] [$box xMin] [$box yMax]]
        lappend blockages [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]]
    }
    return $blockages
}

proc free_tie_pads {blockages} {
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
}

