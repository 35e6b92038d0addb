source flow/common.tcl

load_stage 4_global_place
read_constraints
set block [block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# DOMAINS
set clock_of {}
foreach {clock chains} $scan_clock_chains {
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $register]]
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {[dict exists $clock_of $inst]} {
            error "[$inst getName] is clocked by [dict get $clock_of $inst] and $clock"
        }
        dict set clock_of $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $clock_of $inst]} {
        error "scan flop [$inst getName] has no chain clock"
    }
}

# ORDER
# A chain runs east through the lower half of its band and back west through the upper half,
# snaking up and down columns, so both of its ends lie near the scan pins on the west edge.
proc snake {flops column_width direction} {
    set columns {}
    foreach flop $flops {
        lassign [center $flop] x y
        dict lappend columns [expr {int($x / $column_width)}] [list $flop $y]
    }
    set order [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
        set order [lreverse $order]
    }
    set result {}
    set upward 1
    foreach column $order {
        set members [lsort -real -index 1 [dict get $columns $column]]
        if {!$upward} {
            set members [lreverse $members]
        }
        foreach member $members {
            lappend result [lindex $member 0]
        }
        set upward [expr {!$upward}]
    }
    return $result
}

proc by_height {flops} {
    lmap entry [lsort -real -index 1 [lmap flop $flops { list $flop [lindex [center $flop] 1] }]] {
        lindex $entry 0
    }
}

proc order_band {flops column_width} {
    set flops [by_height $flops]
    set half [expr {[llength $flops] / 2}]
    concat [snake [lrange $flops 0 $half-1] $column_width east] \
        [snake [lrange $flops $half end] $column_width west]
}

# A die whose scan pins lie on another edge may order chains radially (scan_order radial): each
# chain takes a sector of the die as seen from the scan pins' centre, runs out through the sector's
# first half in rings and back through its second half, so both of its ends lie near the pins.
proc scan_pin_centre {} {
    set x 0.0
    set y 0.0
    set count 0
    foreach bterm [[block] getBTerms] {
        if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        error "no placed scan pins"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc by_angle {flops origin} {
    lassign $origin origin_x origin_y
    lmap entry [lsort -real -index 1 [lmap flop $flops {
        lassign [center $flop] x y
        list $flop [expr {atan2($y - $origin_y, $x - $origin_x)}] [expr {hypot($x - $origin_x, $y - $origin_y)}]
    }]] { set entry }
}

proc rings {entries ring_width outward} {
    set rings {}
    foreach entry $entries {
        dict lappend rings [expr {int([lindex $entry 2] / $ring_width)}] $entry
    }
    set order [lsort -integer [dict keys $rings]]
    if {!$outward} {
        set order [lreverse $order]
    }
    set result {}
    set rising 1
    foreach ring $order {
        set members [lsort -real -index 1 [dict get $rings $ring]]
        if {!$rising} {
            set members [lreverse $members]
        }
        foreach member $members {
            lappend result [lindex $member 0]
        }
        set rising [expr {!$rising}]
    }
    return $result
}

proc order_sector {entries ring_width} {
    set half [expr {[llength $entries] / 2}]
    concat [rings [lrange $entries 0 $half-1] $ring_width 1] [rings [lrange $entries $half end] $ring_width 0]
}

set column_width [dbu $scan_column_width]
set radial [expr {[info exists scan_order] && $scan_order eq "radial"}]
if {$radial} {
    set scan_origin [scan_pin_centre]
    puts [format "scan chains ordered radially from %.1f %.1f um" [microns [lindex $scan_origin 0]] [microns [lindex $scan_origin 1]]]
}
set chains {}
foreach {clock chain_ids} $scan_clock_chains {
    if {$radial} {
        set entries [by_angle [dict keys [dict filter $clock_of value $clock]] $scan_origin]
        set count [llength $entries]
        set bands [llength $chain_ids]
        set start 0
        set band 0
        foreach chain $chain_ids {
            set length [expr {$count / $bands + ($band < $count % $bands)}]
            dict set chains $chain [order_sector [lrange $entries $start [expr {$start + $length - 1}]] $column_width]
            dict set chain_clock $chain $clock
            incr start $length
            incr band
        }
        continue
    }
    set flops [by_height [dict keys [dict filter $clock_of value $clock]]]
    set count [llength $flops]
    set bands [llength $chain_ids]
    set start 0
    set band 0
    foreach chain $chain_ids {
        set length [expr {$count / $bands + ($band < $count % $bands)}]
        dict set chains $chain [order_band [lrange $flops $start [expr {$start + $length - 1}]] $column_width]
        dict set chain_clock $chain $clock
        incr start $length
        incr band
    }
}

# A chain must not end on a synchronizer's first stage: the last flop that is not in a
# synchronizer trades places with the end.
dict for {chain flops} $chains {
    set last [expr {[llength $flops] - 1}]
    set end $last
    while {$end >= 0 && [regexp $sync_stage_pattern [[lindex $flops $end] getName]]} {
        incr end -1
    }
    if {$end < 0} {
        error "chain $chain holds only synchronizer flops"
    }
    if {$end != $last} {
        set flops [lreplace $flops $end $end]
        lappend flops [lindex [dict get $chains $chain] $end]
        dict set chains $chain $flops
    }
}

# STITCH
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Scan outputs are tied low in the RTL: their tie logic goes, cell by cell, once nothing reads it.
proc remove_dead_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        } else {
            lappend inputs $net
        }
    }
    puts "removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[has_loads $net]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            remove_dead_driver [$driver getInst]
        }
    }
}

set db [ord::get_db]
set buffer_master [$db findMaster $scan_buffer]
dict for {chain flops} $chains {
    set previous [port_net scan_in\[$chain\]]
    foreach flop $flops {
        set scan_input [$flop findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$flop findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$flop getName]_scan_q]
        }
        set previous [$output getNet]
    }

    set out_name scan_out\[$chain\]
    set bterm [$block findBTerm $out_name]
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                remove_dead_driver $driver
            }
        }
    } else {
        if {$net ne "NULL"} {
            $bterm disconnect
        }
        set net [odb::dbNet_create $block scan_out_net_$chain]
        $bterm connect $net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
}

# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate. Loads are split by location into groups of
# at most scan_enable_fanout, each driven by a buffer at its centre, level by level up to the port.
proc split_by_location {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 $half-1] $size] [split_by_location [lrange $sorted $half end] $size]
}

set enable_net [port_net $scan_enable_port]
$enable_net setDoNotTouch 0
set loads {}
foreach iterm [$enable_net getITerms] {
    lappend loads [list $iterm {*}[center [$iterm getInst]]]
}
set level 0
while {[llength $loads] > $scan_enable_fanout} {
    set drivers {}
    set index 0
    foreach group [split_by_location $loads $scan_enable_fanout] {
        set name scan_en_buffer_${level}_$index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block scan_en_${level}_$index]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts "scan enable level $level: $index buffers"
    set loads $drivers
    incr level
}
foreach item $loads {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne $enable_net} {
        $iterm connect $enable_net
    }
}
global_connect

# CHECKS AND LIST
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input eq "NULL"} continue
    if {[$scan_input getNet] eq [[$inst findITerm Q] getNet]} {
        error "[$inst getName] was left out of the chains"
    }
}

set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# chain N clock CLOCK length L in PORT out PORT, then its flops in shift order from the scan input"
set summary [open $report_dir/scan_chains.rpt w]
dict for {chain flops} $chains {
    set wire 0
    set previous [center [lindex $flops 0]]
    foreach flop $flops {
        set here [center $flop]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }
    puts $chain_file "chain $chain clock [dict get $chain_clock $chain] length [llength $flops] in scan_in\[$chain\] out scan_out\[$chain\]"
    foreach flop $flops {
        puts $chain_file [string map {\\ {}} [$flop getName]]
    }
    puts $chain_file ""
    set line [format "chain %d %-8s %5d flops, %.1f mm between flops, ends on %s" $chain [dict get $chain_clock $chain] \
        [llength $flops] [expr {[microns $wire] / 1000.0}] [[lindex $flops end] getName]]
    if {$radial} {
        set ends {}
        foreach port [list scan_in\[$chain\] scan_out\[$chain\]] flop [list [lindex $flops 0] [lindex $flops end]] {
            set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
            lassign [center $flop] x y
            lappend ends [microns [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]]
        }
        append line [format ", first and last flop %.0f and %.0f um from their pins" {*}$ends]
    }
    puts $summary $line
    puts $line
}
close $chain_file
close $summary

sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained [sta::redirect_string_end]
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "unconstrained endpoints after stitching"
}

save_stage 5_scan_stitch
