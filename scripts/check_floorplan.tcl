source flow/settings.tcl
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

# TARGETS
set target_utilization 0.45
# A variant's settings may give its own die ratio (check_aspect) and pin rules (check_pin_rules);
# without them the targets are those of the 4:3 slot.
set target_aspect [expr {[info exists check_aspect] ? $check_aspect : 4.0 / 3.0}]
set target_top_layer met4
set target_supply_layer met5
set target_chains 8
set target_chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 axi_clk}
set pin_rules [list \
    clk        west  0 [expr {2 * $clock_pin_offset}] \
    axi_clk    south 0 [expr {2 * $clock_pin_offset}] \
    rst_n      west  0 {} \
    axi_rst_n  south 0 {} \
    test_mode  west  0 {} \
    scan_en    west  0 {} \
    scan_in*   west  0 {} \
    scan_out*  west  0 {} \
    cls_*      north 0 $classifier_pin_limit \
    sch_*      east  0 {} \
    s_axi_*    south 0 $axi_pin_limit]
if {[info exists check_pin_rules]} {
    set pin_rules $check_pin_rules
}

set out_dir $::env(PNR_OUT)
set signoff_config [expr {[info exists ::env(PNR_CHECK_SIGNOFF)] ? $::env(PNR_CHECK_SIGNOFF) : "signoff/mre_top.toml"}]
if {[info exists ::env(PNR_CHECK_DEF)]} {
    set placed_def $::env(PNR_CHECK_DEF)
} else {
    set placed_def $out_dir/6_detail_place.def
}
set failures 0

proc result {passed name detail} {
    puts [format "%s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc load {def} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters {
        read_lef $::out_dir/macros/$master.lef
    }
    read_def $def
    ord::get_db_block
}

proc microns {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc plain {name} {
    string map {\\ {}} $name
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# SETTINGS
result [expr {$core_utilization == $target_utilization}] settings "floorplan utilization $core_utilization"
result [expr {$max_routing_layer eq $target_top_layer}] settings "max routing layer $max_routing_layer"
result [expr {$scan_chain_count == $target_chains}] settings "scan chains $scan_chain_count"

# PLACED DESIGN
set block [load $placed_def]
set db [ord::get_db]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_insts [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [area $inst]}]
}
puts [format "INFO placed utilization %.2f%%, %d instances" [expr {100 * $used / $core_area}] [llength [$block getInsts]]]

# UTILIZATION AT FLOORPLAN
# Taken from the components after the scan swap, with taps and before any repair, as the plan
# counts it.
set floorplan_def [open $out_dir/3_scan_swap.def]
set in_components 0
set used 0.0
set counted 0
while {[gets $floorplan_def line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "unknown master $master_name in the floorplan DEF"
        }
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr counted
    }
}
close $floorplan_def
set utilization [expr {$used / $core_area}]
result [expr {$counted && abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
    [format "%.2f%% at floorplan over %d instances, target %.0f%% within %.1f points" [expr {100 * $utilization}] \
    $counted [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - $target_aspect) < 0.01}] outline \
    [format "core %.2f x %.2f um, width over height %.4f" [microns [$core dx]] [microns [$core dy]] $aspect]

# The die is the outline in the chip's floorplan, so it holds the ratio exactly, to a database unit.
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set die_error [expr {abs([$die dx] - $target_aspect * [$die dy])}]
result [expr {$die_error <= 1.0}] outline \
    [format "die %.2f x %.2f um, width over height %.4f" [microns [$die dx]] [microns [$die dy]] $die_aspect]

# MACRO ORIENTATION
set expected 0
foreach {fragment master_name orient x_rule y_rule} $macros {
    incr expected
    set found {}
    foreach inst $macro_insts {
        if {[[$inst getMaster] getName] eq $master_name &&
            [regexp "(^|\[./\])${fragment}(\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        result 0 orientation "$fragment ($master_name): [llength $found] instances"
        continue
    }
    set inst [lindex $found 0]
    result [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] orientation \
        "[$inst getName] [$inst getOrient] [string tolower [$inst getPlacementStatus]], plan $orient"
}
result [expr {[llength $macro_insts] == $expected}] orientation "[llength $macro_insts] macros placed, $expected in the table"

# MACRO GAPS
# An edge is pin-dense when pin_dense_edge or more signal pins lie on it. Facing pin-dense
# edges need the wider channel.
proc pin_edges {inst} {
    set box [$inst getBBox]
    set counts {west 0 east 0 south 0 north 0}
    set near 2000
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {$y - [$box yMin] < $near} {
            dict incr counts south
        } elseif {[$box yMax] - $y < $near} {
            dict incr counts north
        } elseif {$x - [$box xMin] < $near} {
            dict incr counts west
        } elseif {[$box xMax] - $x < $near} {
            dict incr counts east
        }
    }
    dict map {edge count} $counts { expr {$count >= $::pin_dense_edge} }
}

foreach inst $macro_insts {
    dict set dense $inst [pin_edges $inst]
}
set narrowest {}
foreach inst $macro_insts {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    foreach other $macro_insts {
        if {$other eq $inst} continue
        lassign [box_list [$other getBBox]] ox0 oy0 ox1 oy1
        if {[overlaps [list $x0 $y0 $x1 $y1] [list $ox0 $oy0 $ox1 $oy1]]} {
            result 0 channel "[$inst getName] overlaps [$other getName]"
            continue
        }
        if {$ox0 >= $x1 && $oy0 < $y1 && $y0 < $oy1} {
            set gap [microns [expr {$ox0 - $x1}]]
            set facing [expr {[dict get $dense $inst east] && [dict get $dense $other west]}]
        } elseif {$oy0 >= $y1 && $ox0 < $x1 && $x0 < $ox1} {
            set gap [microns [expr {$oy0 - $y1}]]
            set facing [expr {[dict get $dense $inst north] && [dict get $dense $other south]}]
        } else {
            continue
        }
        set needed [expr {$facing ? $macro_channel_facing : $macro_channel}]
        set line [format "%.2f um between %s and %s, at least %.0f" $gap [$inst getName] [$other getName] $needed]
        if {$gap < $needed} {
            result 0 channel $line
        } else {
            lappend narrowest [list [expr {$gap - $needed}] $line]
        }
    }

    set edge_gaps [list \
        west [microns [expr {$x0 - [$core xMin]}]] $macro_edge_gap \
        east [microns [expr {[$core xMax] - $x1}]] $macro_edge_gap \
        south [microns [expr {$y0 - [$core yMin]}]] $macro_edge_gap_south \
        north [microns [expr {[$core yMax] - $y1}]] $macro_edge_gap]
    foreach {edge gap needed} $edge_gaps {
        if {$gap < $needed} {
            result 0 channel [format "%.2f um from %s to the core's %s edge, at least %.0f" $gap [$inst getName] $edge $needed]
        }
    }
    set line [format "%s %.2f um from the core's edges" [$inst getName] \
        [tcl::mathfunc::min {*}[lmap {edge gap needed} $edge_gaps { set gap }]]]
    lappend narrowest [list 1e9 $line]
}
if {[llength $narrowest]} {
    result 1 channel "narrowest: [lindex [lsort -real -index 0 $narrowest] 0 1]"
}

# MACRO GRID
foreach inst $macro_insts {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set top [expr {([$box yMax] - round($macro_top_offset * [$block getDbUnitsPerMicron])) % round($macro_grid * [$block getDbUnitsPerMicron])}]
    result [expr {$inside && $top == 0}] "macro grid" \
        [format "%s top at %.2f um, %s the core" [$inst getName] [microns [$box yMax]] [expr {$inside ? "inside" : "outside"}]]
}

# KEEP-OUTS
# No standard cell within a macro's halo or a hard blockage. Soft channel blockages are counted.
set keepouts {}
foreach inst $macro_insts {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        set margin [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
        set halo_box [list $margin $margin $margin $margin]
    } else {
        set halo_box [box_list $halo]
    }
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    lassign $halo_box left bottom right top
    lappend keepouts [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]] "halo of [$inst getName]"
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_list [$blockage getBBox]]
    } else {
        lappend keepouts [box_list [$blockage getBBox]] "placement blockage"
    }
}
set intruders {}
set in_soft 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_list [$inst getBBox]]
    foreach {keepout name} $keepouts {
        if {[overlaps $box $keepout]} {
            lappend intruders "[plain [$inst getName]] in the $name"
        }
    }
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    foreach blockage $soft {
        if {[overlaps $box $blockage]} {
            incr in_soft
            break
        }
    }
}
result [expr {![llength $intruders]}] keep-outs "[llength $intruders] cells in halos or blockages [lrange $intruders 0 4]"
puts "INFO $in_soft cells other than taps in soft channel blockages"

# PIN SIDES
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend sides west [$box yMin] }
            if {[$box xMax] == [$die xMax]} { lappend sides east [$box yMin] }
            if {[$box yMin] == [$die yMin]} { lappend sides south [$box xMin] }
            if {[$box yMax] == [$die yMax]} { lappend sides north [$box xMin] }
        }
    }
    return $sides
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule {}
    foreach {pattern side low high} $pin_rules {
        if {[string match $pattern $name]} {
            set rule [list $side $low $high]
            break
        }
    }
    if {$rule eq ""} {
        lappend misplaced "$name has no rule"
        continue
    }
    lassign $rule side low high
    set sides [pin_side $bterm]
    if {[llength $sides] != 2} {
        lappend misplaced "$name is not on exactly one die edge"
        continue
    }
    lassign $sides found position
    set position [microns $position]
    if {$found ne $side || $position < $low || ($high ne "" && $position > $high)} {
        lappend misplaced [format "%s on the %s edge at %.1f um" $name $found $position]
    }
    incr checked
}
result [expr {![llength $misplaced]}] "pin sides" "$checked ports checked, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ROUTING LAYERS
set top_level [[[[ord::get_db] getTech] findLayer $target_top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set high_wires {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply && [$net getWire] ne "NULL"} {
        foreach shape [[$net getWire] getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_wires [$net getName]
                break
            }
        }
    }
    if {!$supply && [llength [$net getSWires]]} {
        lappend high_wires "[$net getName] (special)"
    }
}
result [expr {![llength $high_pins] && ![llength $high_wires]}] "routing layers" \
    "signals up to $target_top_layer: [llength $high_pins] pins and [llength $high_wires] nets above it, $target_supply_layer for supplies only"

# SCAN CHAINS
proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    $driver getInst
}

# Clock of a flop: its clock pin traced back through clock gates and buffers to a port
proc clock_port {net} {
    if {[dict exists $::clock_cache $net]} {
        return [dict get $::clock_cache $net]
    }
    set port ""
    if {[llength [$net getBTerms]]} {
        set port [[lindex [$net getBTerms] 0] getName]
    } else {
        set inst [driver_inst $net]
        if {$inst ne "NULL"} {
            set master [[$inst getMaster] getName]
            foreach {pattern pin} {*sdlclkp* CLK *dlclkp* CLK *clkbuf* A *buf_* A *clkinv* A *inv_* A} {
                if {[string match $pattern $master]} {
                    set input [$inst findITerm $pin]
                    if {[$input getNet] ne "NULL"} {
                        set port [clock_port [$input getNet]]
                    }
                    break
                }
            }
        }
    }
    dict set ::clock_cache $net $port
    return $port
}
set clock_cache {}

# Net behind buffers, which repair may have put into a chain
proc through_buffers {net} {
    while {1} {
        set inst [driver_inst $net]
        if {$inst eq "NULL" || ![string match *buf_* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

set chain_file $out_dir/scan_chains.txt
set chains {}
set chain_lines [split [string trim [read [open $chain_file]]] \n]
foreach line $chain_lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> chain clock length in out]} {
        dict set chains $chain [list $clock $length $in $out {}]
        continue
    }
    if {![info exists chain]} {
        error "unreadable chain list line: $line"
    }
    set entry [dict get $chains $chain]
    lset entry 4 [concat [lindex $entry 4] [list $line]]
    dict set chains $chain $entry
}
result [expr {[lsort -integer [dict keys $chains]] eq [lsort -integer [dict keys $target_chain_clocks]]}] chains \
    "[dict size $chains] chains in the list"

# Spare flops stay out of the chains, their scan pins tied low with the rest.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops [plain [$inst getName]] $inst
    }
}
set listed {}
set lengths {}
dict for {chain entry} $chains {
    lassign $entry clock length in out members
    set faults {}
    if {[dict exists $target_chain_clocks $chain] && $clock ne [dict get $target_chain_clocks $chain]} {
        lappend faults "listed on $clock"
    }
    if {$length != [llength $members]} {
        lappend faults "length $length but [llength $members] flops"
    }
    set previous [[$block findBTerm $in] getNet]
    set wrong_clock 0
    foreach name $members {
        if {![dict exists $scan_flops $name]} {
            lappend faults "$name is no scan flop"
            break
        }
        set inst [dict get $scan_flops $name]
        if {[dict exists $listed $inst]} {
            lappend faults "$name is listed twice"
        }
        dict set listed $inst $chain
        if {[through_buffers [[$inst findITerm SCD] getNet]] ne $previous} {
            lappend faults "$name is not stitched to the flop before it"
            break
        }
        if {[clock_port [[$inst findITerm CLK] getNet]] ne [dict get $target_chain_clocks $chain]} {
            incr wrong_clock
        }
        set previous [[$inst findITerm Q] getNet]
    }
    if {[through_buffers [[$block findBTerm $out] getNet]] ne $previous} {
        lappend faults "$out is not driven by the last flop"
    }
    if {$wrong_clock} {
        lappend faults "$wrong_clock flops not on [dict get $target_chain_clocks $chain]"
    }
    if {[regexp $sync_stage_pattern [lindex $members end]]} {
        lappend faults "ends on synchronizer flop [lindex $members end]"
    }
    dict lappend lengths $clock [llength $members]
    result [expr {![llength $faults]}] chains "chain $chain $clock [llength $members] flops [join $faults {, }]"
}

set unlisted 0
dict for {name inst} $scan_flops {
    if {![dict exists $listed $inst]} {
        incr unlisted
    }
}
result [expr {$unlisted == 0}] chains "$unlisted scan flops in no chain"
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    result [expr {$spread <= 1}] "chain balance" "$clock chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
}

# SCAN ENABLE TREE
# Every scan flop and clock gate takes the enable through buffers from the port, true in polarity.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set port_loads [llength [$enable_net getITerms]]
set inverted 0
set stray 0
set leaves 0
set spare_sce 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL"} continue
    if {[string match ${spare_prefix}* [$inst getName]]} {
        incr spare_sce
        continue
    }
    incr leaves
    set net [$pin getNet]
    set inversions 0
    while {$net ne $enable_net} {
        set driver [driver_inst $net]
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match *inv_* $master]} {
            incr inversions
        } elseif {![string match *buf_* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne $enable_net} {
        incr stray
    } elseif {$inversions % 2} {
        incr inverted
    }
}
result [expr {$port_loads <= $scan_enable_fanout && !$stray && !$inverted && $leaves}] "scan enable" \
    "$leaves enable pins, port drives $port_loads, $stray not reached through buffers, $inverted inverted, $spare_sce spare flops tied apart"

# FEED POINTS
# The sign-off configuration's supply sources are the met5 strap ends that the grid stage found.
proc feed_points {file_name} {
    set points {}
    set net ""
    foreach line [split [read [open $file_name]] \n] {
        if {[regexp {^sources\.(\w+)} $line -> name]} {
            set net $name
        } elseif {[regexp {^\S} $line]} {
            set net ""
        }
        if {$net eq ""} continue
        foreach point [regexp -all -inline {\[\s*"met5",\s*[-0-9.]+,\s*[-0-9.]+\s*\]} $line] {
            dict lappend points $net [regsub -all {\s} $point {}]
        }
    }
    return $points
}
set grid_points [feed_points $out_dir/supply_sources.toml]
set signoff_points [feed_points $signoff_config]
foreach net [list $power_net $ground_net] {
    set found [expr {[dict exists $grid_points $net] ? [dict get $grid_points $net] : {}}]
    set listed [expr {[dict exists $signoff_points $net] ? [dict get $signoff_points $net] : {}}]
    set same [expr {[llength $found] && [lsort $found] eq [lsort $listed]}]
    result $same "feed points" "$net: [llength $found] strap ends, [llength $listed] sources in $signoff_config"
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
