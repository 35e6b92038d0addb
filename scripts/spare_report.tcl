source flow/common.tcl

set stage $::env(SPARE_STAGE)
load_stage $stage
set block [block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tie_count 3                          ;# one tie cell for each row of a group
set bin_size 100.0                       ;# um, logic cells are binned for the nearest-spare search

set file [open $::env(SPARE_BANNED_LIST)]
set banned [split [string trim [read $file]] \n]
close $file
if {![llength $banned]} {
    error "the banned list $::env(SPARE_BANNED_LIST) is empty"
}

set stage_report $report_dir/spare_cells.rpt
if {[info exists ::env(SPARE_CELLS_REPORT)] && $::env(SPARE_CELLS_REPORT) ne ""} {
    set stage_report $::env(SPARE_CELLS_REPORT)
}

set lines [list "spare report, stage $stage"]
set failures 0
proc fail {text} {
    incr ::failures
    lappend ::lines "FAIL $text"
}

proc group_name {index} {
    format "%s%02d" $::spare_prefix $index
}

# SELFTEST FAULTS
# The database is damaged in memory only, in the middle group, and each fault must be seen to
# have changed it before the checks run. The database refuses to change a dont_touch cell or
# net, so the setting is lifted for the change and put back after it.
if {[info exists ::env(SPARE_FAULT)] && $::env(SPARE_FAULT) ne ""} {
    set fault $::env(SPARE_FAULT)
    set present 0
    while {[$block findInst [group_name $present]_tie0] ne "NULL"} {
        incr present
    }
    if {$present < 3} {
        error "fault $fault: only $present spare groups to choose from"
    }
    set victim_group [group_name [expr {$present / 2}]]
    set victim ""
    foreach inst [$block getInsts] {
        if {[string match ${victim_group}_u* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
            set victim $inst
            break
        }
    }
    if {$victim eq ""} {
        error "fault $fault: no spare gate in $victim_group"
    }
    switch $fault {
        floating {
            set iterm ""
            foreach candidate [$victim getITerms] {
                if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                    set iterm $candidate
                    break
                }
            }
            set low [$iterm getNet]
            $victim setDoNotTouch 0
            $low setDoNotTouch 0
            $iterm disconnect
            $victim setDoNotTouch 1
            $low setDoNotTouch 1
            if {[$iterm getNet] ne "NULL"} {
                error "fault floating: [$victim getName] kept its input"
            }
            lappend lines "fault floating: [$victim getName]/[[$iterm getMTerm] getName] taken off [$low getName]"
        }
        banned {
            set master ""
            foreach name $banned {
                set master [$db findMaster $name]
                if {$master ne "NULL"} break
            }
            set name [$victim getName]
            set old_master [[$victim getMaster] getName]
            set location [$victim getLocation]
            set orient [$victim getOrient]
            set status [$victim getPlacementStatus]
            set low ""
            foreach iterm [$victim getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set low [$iterm getNet]
                    break
                }
            }
            $victim setDoNotTouch 0
            $low setDoNotTouch 0
            odb::dbInst_destroy $victim
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation {*}$location
            $inst setPlacementStatus $status
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            $inst setDoNotTouch 1
            $low setDoNotTouch 1
            if {[[[$block findInst $name] getMaster] getName] ne [$master getName]} {
                error "fault banned: $name kept its master"
            }
            lappend lines "fault banned: $name changed from $old_master to [$master getName]"
        }
        missing {
            set doomed [lmap inst [$block getInsts] {
                expr {[string match ${victim_group}_* [$inst getName]] ? $inst : [continue]}
            }]
            set lows {}
            for {set index 0} {$index < $tie_count} {incr index} {
                set net [$block findNet ${victim_group}_low$index]
                if {$net ne "NULL"} {
                    lappend lows $net
                }
            }
            foreach net $lows {
                $net setDoNotTouch 0
            }
            foreach inst $doomed {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            }
            foreach net $lows {
                $net setDoNotTouch 1
            }
            if {![llength $doomed] || [$block findInst ${victim_group}_tie0] ne "NULL"} {
                error "fault missing: $victim_group was not taken out"
            }
            lappend lines "fault missing: [llength $doomed] cells of $victim_group destroyed"
        }
        default {
            error "unknown fault $fault, expected floating, banned or missing"
        }
    }
}

# INSTANCES
# Logic cells are binned by centre. Taps, fill, decap and diodes are left out, and so are macros.
set bin [expr {round($bin_size * $dbu)}]
set logic_bins {}
set logic_count 0
set spare_cells {}
set ties {}
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp "^${spare_prefix}(\\d+)_(u|tie)(\\d+)\$" $name -> group kind index]} {
        set group [scan $group %d]
        if {$kind eq "u"} {
            dict set spare_cells $group [scan $index %d] $inst
        } else {
            dict set ties $group [scan $index %d] $inst
        }
        continue
    }
    if {[string match ${spare_prefix}* $name]} {
        lappend strays $name
        continue
    }
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} continue
    if {[regexp {(decap|fill|tap|diode)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend logic_bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $x $y $name
    incr logic_count
}

# GROUPS
set planned ""
set planned_origins {}
if {[file exists $stage_report]} {
    set file [open $stage_report]
    foreach line [split [read $file] \n] {
        regexp {^logic cells .* (\d+) in all} $line -> planned
        if {[regexp "^(${spare_prefix}\\d+) at (\[0-9.\]+) (\[0-9.\]+) width (\[0-9.\]+)" $line -> name x y width]} {
            dict set planned_origins $name [list $x $y $width]
        }
    }
    close $file
}
set found [lsort -integer -unique [concat [dict keys $spare_cells] [dict keys $ties]]]
set group_count [expr {[llength $found] ? [lindex $found end] + 1 : 0}]
if {$planned ne "" && $planned > $group_count} {
    set group_count $planned
}
lappend lines "placed logic cells $logic_count"
lappend lines "groups [llength $found] present, [expr {$planned eq "" ? "no count" : $planned}] written by the spare stage"
if {$planned eq ""} {
    lappend lines "no stage report at $stage_report, group count unchecked"
} elseif {[llength $found] != $planned} {
    fail "group count [llength $found], the spare stage placed $planned"
}
for {set index 0} {$index < $group_count} {incr index} {
    if {$index ni $found} {
        fail "missing group [group_name $index]"
    }
}
foreach name $strays {
    fail "instance $name is not a cell of a spare group"
}

proc members {table group} {
    expr {[dict exists $table $group] ? [dict get $table $group] : {}}
}

set counts {}
foreach group $found {
    foreach inst [concat [dict values [members $spare_cells $group]] [dict values [members $ties $group]]] {
        dict incr counts [[$inst getMaster] getName]
    }
}
lappend lines "" [format "%-32s %6s" master count]
foreach master [lsort [dict keys $counts]] {
    lappend lines [format "%-32s %6d" $master [dict get $counts $master]]
}

# GROUP CONTENTS
# Each group holds the masters of spare_group and its tie cells, in three abutting rows. The
# stage leaves them FIRM, so another status means that a later step may have moved them.
set tie_master [$db findMaster $spare_tie]
set row_height [$tie_master getHeight]
set low_nets {}
lappend lines "" [format "%-12s %9s %9s %9s %9s  (um)" group x0 y0 x1 y1]
foreach group $found {
    set name [group_name $group]
    set cells [members $spare_cells $group]
    set group_ties [members $ties $group]

    set wanted {}
    foreach master $spare_group {
        dict incr wanted $master
    }
    for {set index 0} {$index < [llength $spare_group]} {incr index} {
        if {![dict exists $cells $index]} {
            fail [format "missing cell %s_u%02d" $name $index]
        }
    }
    dict for {index inst} $cells {
        if {$index >= [llength $spare_group]} {
            fail "cell [$inst getName] beyond the [llength $spare_group] of a group"
        }
        dict incr wanted [[$inst getMaster] getName] -1
    }
    dict for {master count} $wanted {
        if {$count > 0} {
            fail "group $name lacks $count $master"
        } elseif {$count < 0} {
            fail "group $name has [expr {-$count}] $master too many"
        }
    }

    for {set index 0} {$index < $tie_count} {incr index} {
        if {![dict exists $group_ties $index]} {
            fail "missing tie ${name}_tie$index"
            continue
        }
        set tie [dict get $group_ties $index]
        if {[$tie getMaster] ne $tie_master} {
            fail "tie [$tie getName] is a [[$tie getMaster] getName], not a $spare_tie"
            continue
        }
        set net [[$tie findITerm LO] getNet]
        if {$net eq "NULL" || [$net getName] ne "${name}_low$index"} {
            fail "tie [$tie getName] does not drive ${name}_low$index"
            continue
        }
        dict lappend low_nets $group $net
    }

    set rows {}
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst [concat [dict values $cells] [dict values $group_ties]] {
        if {![$inst isPlaced]} {
            fail "[$inst getName] is not placed"
            continue
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            fail "[$inst getName] is [$inst getPlacementStatus], not FIRM"
        }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        dict set rows [$box yMin] 1
    }
    if {![dict size $rows]} continue
    lappend lines [format "%-12s %9.2f %9.2f %9.2f %9.2f" $name [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
    if {[dict size $rows] != $tie_count || $y1 - $y0 != $tie_count * $row_height} {
        fail "group $name stands in [dict size $rows] rows over [format %.2f [microns [expr {$y1 - $y0}]]] um"
    }
    # The group's cells fill gaps between placed cells, inside the box that the stage planned.
    if {[dict exists $planned_origins $name]} {
        lassign [dict get $planned_origins $name] plan_x plan_y plan_width
        if {abs([microns $y0] - $plan_y) > 0.005 || [microns $x0] < $plan_x - 0.005 ||
            [microns $x1] > $plan_x + $plan_width + 0.005} {
            fail "group $name stands at [format "%.2f %.2f to %.2f" [microns $x0] [microns $y0] [microns $x1]],\
                planned at $plan_x $plan_y, $plan_width um wide"
        }
    }
}

# USE
# A spare whose output drives a load is in use, and its inputs may then be on any net. An unused
# one keeps its inputs on its own group's low nets and its output open.
proc loads {net} {
    set count [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

set used {}
set unused {}
foreach group $found {
    dict for {index inst} [members $spare_cells $group] {
        set driven {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
                lappend driven [[$iterm getNet] getName]
            }
        }
        if {[llength $driven]} {
            lappend used [list $inst $driven]
        } else {
            dict lappend unused $group $inst
        }
    }
}

set tied 0
dict for {group insts} $unused {
    set lows [lmap net [members $low_nets $group] { $net getName }]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    fail "output $pin of an unused spare is on [$net getName], which has no load"
                }
                continue
            }
            if {![$iterm isInputSignal]} continue
            if {$net eq "NULL"} {
                fail "floating input $pin"
            } elseif {[$net getName] ni $lows} {
                fail "input $pin is on [$net getName], not on a low net of [group_name $group]"
            } else {
                incr tied
            }
        }
    }
}
set low_count [llength [concat {*}[dict values $low_nets]]]
lappend lines "" "tied inputs $tied, on $low_count low nets"
lappend lines "used spares [llength $used]"
set use_counts {}
foreach group $found {
    dict for {index inst} [members $spare_cells $group] {
        dict incr use_counts [[$inst getMaster] getName]
    }
}
lappend lines [format "  %-28s %6s %6s" master used unused]
foreach master [lsort [dict keys $use_counts]] {
    set count [llength [lmap entry $used { expr {[[[lindex $entry 0] getMaster] getName] eq $master ? 1 : [continue]} }]]
    lappend lines [format "  %-28s %6d %6d" $master $count [expr {[dict get $use_counts $master] - $count}]]
}
foreach entry $used {
    lassign $entry inst driven
    lappend lines [format "  %-16s %-28s drives %s" [$inst getName] [[$inst getMaster] getName] [join $driven " "]]
}

# KEPT AS IS
# The spares come after the clock tree and scan, so every one of them, flops too, keeps dont_touch.
set gates 0
set tie_cells 0
set flops 0
foreach group $found {
    foreach inst [dict values [members $spare_cells $group]] {
        if {[$inst findITerm CLK] ne "NULL"} {
            incr flops
        } else {
            incr gates
        }
        if {![$inst isDoNotTouch]} {
            fail "dont_touch missing on [$inst getName]"
        }
    }
    foreach inst [dict values [members $ties $group]] {
        incr tie_cells
        if {![$inst isDoNotTouch]} {
            fail "dont_touch missing on [$inst getName]"
        }
    }
    foreach net [members $low_nets $group] {
        if {![$net isDoNotTouch]} {
            fail "dont_touch missing on net [$net getName]"
        }
    }
}
lappend lines "dont_touch checked on $gates gates, $flops flops, $tie_cells ties and $low_count low nets"

# TIE PADS
# Two free sites on each side of every spare tie cell, since conb_1 beside some cells breaks npc.2.
# Fill may stand there.
set pad [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set pad_boxes {}
dict for {group group_ties} $ties {
    foreach inst [dict values $group_ties] {
        set box [$inst getBBox]
        dict lappend pad_boxes [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]]
    }
}
set crowded 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {![dict exists $pad_boxes [$box yMin]]} continue
    if {[string match *__fill_* [[$inst getMaster] getName]]} continue
    foreach pad_box [dict get $pad_boxes [$box yMin]] {
        lassign $pad_box x0 x1 tie
        if {$tie ne [$inst getName] && [$box xMin] < $x1 && [$box xMax] > $x0} {
            incr crowded
            fail "[$inst getName] stands within two sites of $tie"
        }
    }
}
set tie_total [llength [concat {*}[dict values $pad_boxes]]]
lappend lines "tie cells with two free sites on each side: [expr {$tie_total - $crowded}] of $tie_total"

# BANNED MASTERS
set banned_count 0
foreach group $found {
    foreach inst [concat [dict values [members $spare_cells $group]] [dict values [members $ties $group]]] {
        if {[[$inst getMaster] getName] in $banned} {
            incr banned_count
            fail "banned master [[$inst getMaster] getName] at [$inst getName]"
        }
    }
}
lappend lines "banned masters among spares $banned_count"

# REACH
# For each bin of logic cells, only the spares that can be nearest to some point of the bin are
# tried: those whose distance to the bin is no more than the least farthest distance to it.
proc farthest_cell {logic_bins spares bin limit} {
    set beyond 0
    set near 0
    set middle 0
    set total 0
    set far -1
    set far_cell ""
    set far_spare ""
    dict for {key cells} $logic_bins {
        lassign $key column row
        set bx0 [expr {$column * $bin}]
        set by0 [expr {$row * $bin}]
        set bx1 [expr {$bx0 + $bin}]
        set by1 [expr {$by0 + $bin}]
        set bound Inf
        foreach {sx sy name} $spares {
            set reach [expr {max(abs($sx - $bx0), abs($sx - $bx1)) + max(abs($sy - $by0), abs($sy - $by1))}]
            set bound [expr {min($bound, $reach)}]
        }
        set candidates {}
        foreach {sx sy name} $spares {
            set gap [expr {max($bx0 - $sx, 0, $sx - $bx1) + max($by0 - $sy, 0, $sy - $by1)}]
            if {$gap <= $bound} {
                lappend candidates $sx $sy $name
            }
        }
        foreach {x y cell} $cells {
            set best Inf
            foreach {sx sy name} $candidates {
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $name
                }
            }
            if {$best > $limit} {
                incr beyond
            }
            incr total
            if {$best <= $limit * 0.4} {
                incr near
            }
            if {$best <= $limit * 0.8} {
                incr middle
            }
            if {$best > $far} {
                set far $best
                set far_cell $cell
                set far_spare $nearest
            }
        }
    }
    list $far $far_cell $far_spare $beyond [expr {100.0 * $near / max($total, 1)}] [expr {100.0 * $middle / max($total, 1)}]
}

# On a fix's layout the reach is judged over every placed spare, used or not, because the base
# layers are made, and the reach that the unused ones leave is given as figures.
set reach_sets unused
if {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) eq "placed"} {
    set reach_sets {placed unused}
}
foreach reach_set $reach_sets {
    set judged [expr {$reach_set eq [lindex $reach_sets 0]}]
    set kinds {}
    foreach group $found {
        foreach inst [dict values [members $spare_cells $group]] {
            if {!([$inst isPlaced] && ($reach_set eq "placed" || $inst in [members $unused $group]))} continue
            set box [$inst getBBox]
            dict lappend kinds [[$inst getMaster] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]
        }
    }
    lappend lines "" "farthest placed logic cell from the nearest $reach_set spare of each master,\
        Manhattan between centres, limit [format %.0f $spare_reach] um, with the logic cells beyond it\
        [expr {$judged ? "" : "(figures, not judged)"}]"
    lappend lines "and the share of logic cells within 0.4 and 0.8 of the limit"
    lappend lines [format "%-28s %6s %8s %7s %6s %6s  %-16s %s" master $reach_set um beyond 0.4 0.8 spare "logic cell"]
    set overall -1
    foreach master [lsort -unique $spare_group] {
        if {![dict exists $kinds $master]} {
            if {$judged} {
                fail "no $reach_set placed spare $master"
            } else {
                lappend lines "no $reach_set spare $master"
            }
            continue
        }
        set spares [dict get $kinds $master]
        lassign [farthest_cell $logic_bins $spares $bin [dbu $spare_reach]] far cell spare beyond near middle
        set far [microns $far]
        lappend lines [format "%-28s %6d %8.1f %7d %5.1f%% %5.1f%%  %-16s %s" $master [expr {[llength $spares] / 3}] $far \
            $beyond $near $middle $spare $cell]
        if {$judged && $far > $spare_reach} {
            fail [format "reach of %s %.1f um over %.0f um, %d logic cells beyond it, farthest %s" \
                $master $far $spare_reach $beyond $cell]
        }
        if {$far > $overall} {
            set overall $far
            set overall_line [format "overall %.1f um, %s from %s" $far $cell $spare]
        }
    }
    if {$overall >= 0} {
        lappend lines $overall_line
    }
}

# UNITS
# Figures only: how the unused spares cover the logic cells of the units named, where a fix to
# registers is likely to draw its spares.
if {[info exists ::env(SPARE_UNITS)] && $::env(SPARE_UNITS) ne ""} {
    set group_centres {}
    foreach group $found {
        set xs {}
        set ys {}
        foreach inst [dict values [members $spare_cells $group]] {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs]} {
            dict set group_centres $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
    foreach unit $::env(SPARE_UNITS) {
        set unit_bins {}
        set unit_cells {}
        dict for {key cells} $logic_bins {
            foreach {x y cell} $cells {
                if {[string match ${unit}.* $cell]} {
                    dict lappend unit_bins $key $x $y $cell
                    lappend unit_cells $x $y
                }
            }
        }
        if {![llength $unit_cells]} {
            fail "no placed logic cell of unit $unit"
            continue
        }
        set near_groups {}
        dict for {group centre} $group_centres {
            lassign $centre gx gy
            foreach {x y} $unit_cells {
                if {abs($x - $gx) + abs($y - $gy) <= [dbu $spare_reach]} {
                    lappend near_groups $group
                    break
                }
            }
        }
        lappend lines "" "unit $unit: [expr {[llength $unit_cells] / 2}] logic cells, [llength $near_groups] groups within\
            [format %.0f $spare_reach] um of one of them (figures, not judged)"
        foreach master [lsort -unique $spare_group] {
            set spares {}
            foreach group $found {
                foreach inst [dict values [members $spare_cells $group]] {
                    if {[[$inst getMaster] getName] ne $master || $inst ni [members $unused $group]} continue
                    set box [$inst getBBox]
                    lappend spares [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]
                }
            }
            if {![llength $spares]} continue
            lassign [farthest_cell $unit_bins $spares $bin [dbu $spare_reach]] far cell spare beyond
            lappend lines [format "  %-28s farthest %6.1f um, %s from %s" $master [microns $far] $cell $spare]
        }
    }
}

# VERDICT
lappend lines "" [expr {$failures ? "SPARE REPORT FAIL" : "SPARE REPORT PASS"}]
set report_name spare_report_$stage
if {[info exists fault]} {
    append report_name _$fault
}
set file [open $report_dir/$report_name.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failures} {
    exit 1
}
