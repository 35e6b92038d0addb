source flow/common.tcl

load_stage 8_repair_timing
set block [block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tie_master [$db findMaster $spare_tie]
set banned_masters {a2111oi_1 o2111ai_1 a222oi_1 a32oi_1 o32ai_1 dlygate4sd1_1 dlymetal6s2s_1}

foreach master [concat $spare_group [list $spare_tie]] {
    if {[$db findMaster $master] eq "NULL"} {
        error "no spare master $master"
    }
    if {[regsub {^sky130_fd_sc_hd__} $master {}] in $banned_masters} {
        error "$master is banned by the kit update"
    }
}

# LOGIC CELLS
# Counted in bins, so that the group positions follow where the logic was placed. Every logic
# cell is in place by now, port buffers, the clock tree and repair buffers included.
set bin [expr {round($spare_bin * $dbu)}]
set bins {}
set logic_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    incr logic_count
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict incr bins [list [expr {$x / $bin}] [expr {$y / $bin}]]
}
set points {}
dict for {key count} $bins {
    lassign $key column row
    lappend points [list [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}] $count]
}

set reach_points $points

# GROUPS BY DENSITY
# Weighted k-means, seeded from the densest bin outwards by farthest point, so the run repeats.
set group_count [expr {int(ceil(double($logic_count) / $spare_cells_per_group))}]
set centers [list [lrange [lindex [lsort -integer -decreasing -index 2 $points] 0] 0 1]]
proc nearest {x y centers} {
    set best 0
    set best_distance Inf
    set index 0
    foreach center $centers {
        lassign $center cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}
while {[llength $centers] < $group_count} {
    set far {}
    set far_score -1
    foreach point $points {
        lassign $point x y count
        set score [expr {[lindex [nearest $x $y $centers] 1] * sqrt($count)}]
        if {$score > $far_score} {
            set far_score $score
            set far [list $x $y]
        }
    }
    lappend centers $far
}
for {set iteration 0} {$iteration < 20} {incr iteration} {
    set sums {}
    foreach point $points {
        lassign $point x y count
        set index [lindex [nearest $x $y $centers] 0]
        dict update sums $index sum {
            if {![info exists sum]} { set sum {0 0 0} }
            lassign $sum sx sy sc
            set sum [list [expr {$sx + $x * $count}] [expr {$sy + $y * $count}] [expr {$sc + $count}]]
        }
    }
    set moved {}
    set index 0
    foreach center $centers {
        if {[dict exists $sums $index]} {
            lassign [dict get $sums $index] sx sy sc
            set center [list [expr {$sx / $sc}] [expr {$sy / $sc}]]
        }
        lappend moved $center
        incr index
    }
    set centers $moved
}

# FREE AREA
# Groups stay out of macros with their halos and out of hard blockages. The soft blockages over
# the channels are left only where no other spot lies within reach.
set clearance [expr {round($spare_clearance * $dbu)}]
set keepouts {}
set soft_keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft]} {
        lappend soft_keepouts $outline
    } else {
        lappend keepouts $outline
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[lindex [dict get $rows [lindex $row_ys 0]] 3] getWidth]

# Each group takes three rows, so that it fits the 40 um left between the halos of a channel. A tie
# cell stands at the start of each row, with two free sites on both sides, because conb_1 beside
# some cells breaks npc.2. The other cells follow, largest first,
# into the first gap between taps that holds them.
set tie_pad [expr {2 * $site_width}]
set tie_width [expr {[$tie_master getWidth] + 2 * $tie_pad}]
set spare_masters [lsort -decreasing -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
}}} $spare_group]
set cell_width 0
foreach master $spare_masters {
    incr cell_width [[$db findMaster $master] getWidth]
}
set tap_width [[$db findMaster $tap_master] getWidth]
set group_rows 3
# The rows are already filled, so a group that finds no room in its packed width may spread over
# twice that to fit between the cells there. The packed width fits the 40 um of a channel.
set packed_width [expr {(($cell_width + $group_rows * $tie_width) / $group_rows / $site_width + 1) * $site_width + 2 * $tap_width + 6 * $site_width}]
set group_widths [list $packed_width [expr {2 * $packed_width}]]
set group_height [expr {$group_rows * $row_height}]

proc pack {x0 y0 group_width} {
    global taps row_height group_rows spare_masters spare_tie tie_width tie_pad
    set gaps {}
    for {set line 0} {$line < $group_rows} {incr line} {
        set y [expr {$y0 + $line * $row_height}]
        set start $x0
        set line_gaps {}
        set spans {}
        if {[dict exists $taps $y]} {
            set spans [dict get $taps $y]
            set first [expr {max([lsearch -integer -sorted -bisect -index 0 $spans $x0] - 1, 0)}]
            set spans [lrange $spans $first end]
        }
        foreach span $spans {
            if {[lindex $span 0] >= $x0 + $group_width} break
            lassign $span t0 t1
            if {$t1 <= $x0 || $t0 >= $x0 + $group_width} continue
            if {$t0 > $start} {
                lappend line_gaps [list $start $t0]
            }
            set start [expr {max($start, $t1)}]
        }
        if {$start < $x0 + $group_width} {
            lappend line_gaps [list $start [expr {$x0 + $group_width}]]
        }
        lappend gaps $line_gaps
    }
    set places {}
    foreach master [concat [lrepeat $group_rows $spare_tie] $spare_masters] {
        if {$master eq $spare_tie} {
            set width $tie_width
            set lines [list [llength [lsearch -all -index 0 $places $spare_tie]]]
        } else {
            set width [[[ord::get_db] findMaster $master] getWidth]
            set lines [lsearch -all [lrepeat $group_rows x] x]
        }
        set done 0
        foreach line $lines {
            set index 0
            foreach gap [lindex $gaps $line] {
                lassign $gap g0 g1
                if {$g1 - $g0 >= $width} {
                    set x [expr {$master eq $spare_tie ? $g0 + $tie_pad : $g0}]
                    lappend places [list $master $x [expr {$y0 + $line * $row_height}] $line]
                    lset gaps $line $index [list [expr {$g0 + $width}] $g1]
                    set done 1
                    break
                }
                incr index
            }
            if {$done} break
        }
        if {!$done} {
            return {}
        }
    }
    return $places
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# OCCUPIED SITES
# Spares go only where no cell stands, so that nothing placed so far moves.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y spans} $taps {
    dict set taps $y [lsort -integer -index 0 $spans]
}

# PLACEMENT
# Each group goes to the nearest free spot on a Manhattan ring around its center, on whole sites
# and rows. Groups for reach are added at the logic farthest from the placed ones, until every
# bin lies within the reach less a bin's diagonal.
proc place_group {cx cy} {
    global core rows row_height site_width group_widths group_height keepouts soft_keepouts group_boxes taps
    global clearance dbu spare_reach in_channel
    set step [expr {round(5.0 * $dbu)}]
    set limits [list [expr {($spare_reach - 2 * $::spare_bin) * $dbu}] [expr {$spare_reach * $dbu}]]
    foreach avoid [list [concat $keepouts $soft_keepouts] $keepouts] limit $limits {
        for {set radius 0} {$radius <= $limit} {incr radius $step} {
            for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
                set rest [expr {$radius - abs($dx)}]
                foreach dy [lsort -unique [list $rest -$rest]] {
                    foreach group_width $group_widths {
                        set x [expr {$cx + $dx - $group_width / 2}]
                        set y [expr {$cy + $dy - $group_height / 2}]
                        set y [expr {[$core yMin] + int(floor(double($y - [$core yMin]) / $row_height)) * $row_height}]
                        set x [expr {[$core xMin] + int(floor(double($x - [$core xMin]) / $site_width)) * $site_width}]
                        if {![dict exists $rows $y] || ![dict exists $rows [expr {$y + $group_height - $row_height}]]} continue
                        if {$x < [$core xMin] || $x + $group_width > [$core xMax]} continue
                        set box [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
                        if {[overlaps $box $avoid] || [overlaps $box $group_boxes]} continue
                        set places [pack $x $y $group_width]
                        if {$places eq ""} continue
                        lappend group_boxes [list [expr {$x - $clearance}] [expr {$y - $clearance}] \
                            [expr {$x + $group_width + $clearance}] [expr {$y + $group_height + $clearance}]]
                        if {[overlaps $box $soft_keepouts]} {
                            incr in_channel
                        }
                        return [list $x $y $places $group_width]
                    }
                }
            }
        }
    }
    error "no free spot for a spare group within [format %.0f $spare_reach] um of [expr {$cx / $dbu}] [expr {$cy / $dbu}]"
}

set in_channel 0
set group_boxes {}
set placed_groups {}
foreach center $centers {
    lappend placed_groups [place_group {*}$center]
}
set reach [expr {$spare_reach * $dbu - 2 * $bin}]
set out_of_reach {}
while 1 {
    set group_centers [lmap group $placed_groups {
        lassign $group x y places width
        list [expr {$x + $width / 2}] [expr {$y + $group_height / 2}]
    }]
    set far {}
    set far_distance 0
    foreach point $reach_points {
        lassign $point x y
        set distance [lindex [nearest $x $y $group_centers] 1]
        if {$distance > $far_distance} {
            set far_distance $distance
            set far [list $x $y]
        }
    }
    if {$far_distance <= $reach} break

    # A bin that no free spot serves is reported and left out, so the loop ends.
    lassign $far x y
    set group [place_group $x $y]
    lappend placed_groups $group
    lassign $group gx gy places width
    set distance [expr {abs($gx + $width / 2 - $x) + abs($gy + $group_height / 2 - $y)}]
    if {$distance > $reach} {
        lappend out_of_reach [list [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$distance / $dbu}]]
        set reach_points [lmap point $reach_points {
            if {[lindex $point 0] == $x && [lindex $point 1] == $y} continue
            set point
        }]
    }
}
set density_groups $group_count
set group_count [llength $placed_groups]

# CELLS AND TIES
# Every input is tied low to the tie cell in its own row. Outputs stay open.
set spare_insts {}
set tie_inputs 0
set index 0
foreach group $placed_groups {
    lassign $group x0 y0 places
    set name [format "%s%02d" $spare_prefix $index]
    incr index
    set count 0
    set lows {}
    foreach place $places {
        lassign $place master x y line
        set orient [lindex [dict get $rows $y] 2]
        if {$master eq $spare_tie} {
            set inst [odb::dbInst_create $block $tie_master ${name}_tie$line]
            set low [odb::dbNet_create $block ${name}_low$line]
            [$inst findITerm LO] connect $low
            dict set lows $line $low
        } else {
            set inst [odb::dbInst_create $block [$db findMaster $master] [format "%s_u%02d" $name $count]]
            incr count
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [dict get $lows $line]
                    incr tie_inputs
                }
            }
            lappend spare_insts $inst
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    foreach line [dict keys $lows] {
        [dict get $lows $line] setDoNotTouch 1
        [$block findInst ${name}_tie$line] setDoNotTouch 1
    }
}
global_connect

# KEPT AS IS
# The tree and scan are built by now, so only repair and sizing could still change a spare.
set flops 0
foreach inst $spare_insts {
    if {[$inst findITerm CLK] ne "NULL"} {
        incr flops
    }
    $inst setDoNotTouch 1
}

# REPORT
set spare_area 0.0
set counts {}
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} continue
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]
set lines_out {}
lappend lines_out [format "logic cells %d placed, %d groups for density (one per %d), %d in all for a reach of %.0f um" \
    $logic_count $density_groups $spare_cells_per_group $group_count $spare_reach]
lappend lines_out [format "spare cells %d (%.2f%% of the placed logic cells), ties %d, tied inputs %d, flops %d" \
    [llength $spare_insts] [expr {100.0 * [llength $spare_insts] / $logic_count}] [expr {$group_count * $group_rows}] \
    $tie_inputs $flops]
lappend lines_out "groups in a channel's soft blockage $in_channel"
foreach point $out_of_reach {
    lappend lines_out [format "logic bin at %.0f %.0f um: nearest possible group %.0f um away" {*}$point]
}
lappend lines_out [format "spare area %.0f um2, %.3f points of the core" $spare_area [expr {100 * $spare_area / $core_area}]]
dict for {master count} $counts {
    lappend lines_out [format "%-32s %5d" $master $count]
}
set index 0
foreach group $placed_groups {
    lassign $group x y places width
    incr index
    lappend lines_out [format "%s%02d at %.2f %.2f width %.2f" $spare_prefix [expr {$index - 1}] [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [expr {double($width) / $dbu}]]
}
set file [open $report_dir/spare_cells.rpt w]
puts $file [join $lines_out \n]
close $file
puts [join $lines_out \n]

save_stage 8_1_spare_cells
