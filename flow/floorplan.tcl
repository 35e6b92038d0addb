source flow/common.tcl

read_physical
read_libraries
read_verilog $::env(PNR_NETLIST)
link_design $top_module
set block [block]
set report {}

# AREA
# Scan flops are counted now, as every flop becomes one after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[scan_twin [$master getName]] ne ""} {
        incr flop_count
    }
}
set db [ord::get_db]
set scan_step [expr {[master_area [$db findMaster sky130_fd_sc_hd__sdfxtp_1]] - [master_area [$db findMaster sky130_fd_sc_hd__dfxtp_1]]}]
set scan_area [expr {$flop_count * $scan_step}]

# Taps stand every 2 x tap_distance in each row, staggered by row, so they take
# tap width / (2 x tap_distance) of the area left free by the macros.
set tap [$db findMaster $tap_master]
set tap_share [expr {[microns [$tap getWidth]] / (2.0 * $tap_distance)}]

# CORE AND DIE
# A variant that takes the slot of a released layout reads its die and core from that layout's
# DEF: the die from DIEAREA and the core from the extent of its rows.
proc def_outline {def_file} {
    set file [open $def_file]
    set die {}
    set core {}
    while {[gets $file line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} continue
        if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
            set die [list $x0 $y0 $x1 $y1]
            continue
        }
        if {[regexp {^ROW \S+ \S+ (-?[0-9]+) (-?[0-9]+) \S+ DO ([0-9]+) BY 1 STEP ([0-9]+) 0} $line -> x y count step]} {
            set box [list $x $y [expr {$x + $count * $step}] $y]
            if {![llength $core]} {
                set core $box
            } else {
                lassign $core cx0 cy0 cx1 cy1
                set core [list [expr {min($cx0, $x)}] [expr {min($cy0, $y)}] [expr {max($cx1, [lindex $box 2])}] [expr {max($cy1, $y)}]]
            }
        }
        if {[string match "COMPONENTS *" $line]} break
    }
    close $file
    if {![info exists units] || ![llength $die] || ![llength $core]} {
        error "no units, die area or rows in $def_file"
    }
    return [list $units $die $core]
}

if {[info exists outline_def]} {
    lassign [def_outline $outline_def] units die core_rows
    set row_height [microns [[$db findMaster $tap_master] getHeight]]
    lassign [lmap value $die { expr {double($value) / $units} }] die_x0 die_y0 die_width die_height
    lassign [lmap value $core_rows { expr {double($value) / $units} }] margin_x margin_y core_x1 core_top_row
    set core_width [expr {$core_x1 - $margin_x}]
    set core_height [expr {$core_top_row + $row_height - $margin_y}]
    set core_area [expr {$core_width * $core_height}]
    initialize_floorplan -site $site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
} elseif {[info exists die_size]} {
    # A slot that fixes the die: the core is sized from the measured area as below, kept within the
    # aspect tolerance and inside the die with at least the minimum margins, and centred on the
    # site grid and the rows.
    set core_area [expr {($cell_area + $scan_area + $macro_area * (1.0 - $tap_share)) / ($core_utilization - $tap_share)}]
    lassign $die_size die_width die_height
    lassign $core_aspect aspect_width aspect_height
    lassign $core_min_margin min_margin_x min_margin_y
    set ratio [expr {double($aspect_width) / $aspect_height}]
    set site_width [microns [$tap getWidth]]
    set row_height [microns [$tap getHeight]]
    set max_width [expr {floor(($die_width - 2 * $min_margin_x) / $site_width + 1e-9) * $site_width}]
    set max_height [expr {floor(($die_height - 2 * $min_margin_y) / $row_height + 1e-9) * $row_height}]
    set core_height [expr {min(round(sqrt($core_area / $ratio) / $row_height) * $row_height, $max_height)}]
    set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
    set low_width [expr {ceil(($ratio - $core_aspect_tolerance) * $core_height / $site_width - 1e-9) * $site_width}]
    set high_width [expr {floor(($ratio + $core_aspect_tolerance) * $core_height / $site_width + 1e-9) * $site_width}]
    set core_width [expr {max($low_width, min($core_width, $high_width, $max_width))}]
    if {$core_width > $max_width} {
        error [format "no core of ratio %.3f within %.3f fits the die with the margins" $ratio $core_aspect_tolerance]
    }
    set margin_x [expr {floor(($die_width - $core_width) / 2.0 / $site_width + 1e-9) * $site_width}]
    set margin_y [expr {floor(($die_height - $core_height) / 2.0 / $row_height + 1e-9) * $row_height}]
    foreach {name value limit} [list "west margin" $margin_x $min_margin_x "south margin" $margin_y $min_margin_y \
        "east margin" [expr {$die_width - $margin_x - $core_width}] $min_margin_x \
        "north margin" [expr {$die_height - $margin_y - $core_height}] $min_margin_y] {
        if {$value < $limit - 1e-6} {
            error [format "%s %.2f um under %.2f um" $name $value $limit]
        }
    }
    initialize_floorplan -site $site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
} else {
    # Solves utilization x core = cells + scan + macros + tap_share x (core - macros).
    set core_area [expr {($cell_area + $scan_area + $macro_area * (1.0 - $tap_share)) / ($core_utilization - $tap_share)}]
    lassign $core_aspect aspect_width aspect_height
    set site_width [microns [$tap getWidth]]
    set row_height [microns [$tap getHeight]]
    set core_width [expr {ceil(sqrt($core_area * $aspect_width / $aspect_height) / $site_width) * $site_width}]
    set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

    # The die is the outline that the chip sees, so it is the 4:3 rectangle, on whole micrometres of
    # height, that leaves at least the die margin around the core. The core sits in its middle, with
    # the margins rounded down to the site width and the row height.
    set die_step [expr {double($aspect_height)}]
    set die_height [expr {max($core_height + 2 * $die_margin, ($core_width + 2 * $die_margin) * $aspect_height / $aspect_width)}]
    set die_height [expr {ceil($die_height / $die_step - 1e-9) * $die_step}]
    set die_width [expr {$die_height * $aspect_width / $aspect_height}]
    set margin_x [expr {floor(($die_width - $core_width) / 2.0 / $site_width + 1e-9) * $site_width}]
    set margin_y [expr {floor(($die_height - $core_height) / 2.0 / $row_height + 1e-9) * $row_height}]

    initialize_floorplan -site $site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
}
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
lappend report [format "cells %.0f um2, %d flops, scan %.0f um2 (%.3f um2 each), macros %.0f um2" \
    $cell_area $flop_count $scan_area $scan_step $macro_area]
lappend report [format "core %.2f x %.2f um at %.2f %.2f, die %.2f x %.2f um" $core_width $core_height \
    $margin_x $margin_y $die_width $die_height]

# MACROS
# Positions are snapped away from the edge or macro that they keep a distance to: left edges to
# the site grid, top edges to the macro grid.
proc snap {value step direction} {
    switch $direction {
        up { expr {int(ceil(double($value) / $step)) * $step} }
        down { expr {int(floor(double($value) / $step)) * $step} }
        default { expr {round(double($value) / $step) * $step} }
    }
}

set site_step [$tap getWidth]
set grid_step [dbu $macro_grid]
set top_offset [dbu $macro_top_offset]
set placed_macros {}

foreach {fragment master_name orient x_rule y_rule} $macros {
    set inst [find_macro $fragment $master_name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]

    lassign $x_rule kind distance
    switch $kind {
        west { set x [expr {[$core xMin] + [dbu $distance]}] ; set direction up }
        east { set x [expr {[$core xMax] - [dbu $distance] - $width}] ; set direction down }
        west_of {
            set neighbour [dict get $placed_macros [lindex $x_rule 1]]
            set distance [lindex $x_rule 2]
            set x [expr {[[$neighbour getBBox] xMin] - [dbu $distance] - $width}]
            set direction down
        }
        east_of {
            set neighbour [dict get $placed_macros [lindex $x_rule 1]]
            set distance [lindex $x_rule 2]
            set x [expr {[[$neighbour getBBox] xMax] + [dbu $distance]}]
            set direction up
        }
        align {
            set x [[[dict get $placed_macros [lindex $x_rule 1]] getBBox] xMin]
            set direction nearest
        }
        default { error "unknown x rule $x_rule" }
    }
    set x [expr {[$core xMin] + [snap [expr {$x - [$core xMin]}] $site_step $direction]}]

    lassign $y_rule kind distance
    switch $kind {
        south { set y [expr {[$core yMin] + [dbu $distance]}] ; set direction up }
        north { set y [expr {[$core yMax] - [dbu $distance] - $height}] ; set direction down }
        middle {
            set y [expr {[$core yMin] + [dbu [expr {$distance + ($core_height - $plan_core_height) / 2.0}]]}]
            set direction nearest
        }
        above {
            set neighbour [dict get $placed_macros [lindex $y_rule 1]]
            set distance [lindex $y_rule 2]
            set y [expr {[[$neighbour getBBox] yMax] + [dbu $distance]}]
            set direction up
        }
        default { error "unknown y rule $y_rule" }
    }
    set top [expr {[snap [expr {$y + $height - $top_offset}] $grid_step $direction] + $top_offset}]

    $inst setOrient $orient
    $inst setLocation $x [expr {$top - $height}]
    $inst setPlacementStatus FIRM
    dict set placed_macros $fragment $inst
    lappend report [format "%-40s %-4s at %.2f %.2f" [$inst getName] $orient [microns $x] [microns [expr {$top - $height}]]]
}

# Legality: inside the core, on the grids, no overlap
set manufacturing_grid [[$db getTech] getManufacturingGrid]
set faults {}
set placed {}
foreach inst [macro_insts] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name is not in the macro table"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_step} {
        lappend faults "$name is off the site grid"
    }
    if {([$box yMax] - $top_offset) % $grid_step} {
        lappend faults "$name top edge is off the $macro_grid um grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}
if {[llength $faults]} {
    puts [join $faults \n]
    error "illegal macro placement"
}

# HALOS AND TAPS
# Rows are cut a halo away from each macro, which keeps cells out of the pin access space.
set halo [dbu $macro_halo]
foreach inst [macro_insts] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set segments {}
foreach row [$block getRows] {
    dict lappend segments [[$row getBBox] yMin] $row
}
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set location [$inst getLocation]
    foreach row [dict get $segments [lindex $location 1]] {
        set box [$row getBBox]
        if {[lindex $location 0] >= [$box xMin] && [lindex $location 0] < [$box xMax]} {
            dict incr tapped [$row getName]
        }
    }
}
set untapped [lmap row [$block getRows] { expr {[dict exists $tapped [$row getName]] ? [continue] : [$row getName]} }]
if {[llength $untapped]} {
    error "rows without a tap: $untapped"
}

# CHANNEL BLOCKAGES
# Soft blockages keep the placer out of channels narrower than channel_blockage_width,
# between two macros or between a macro and the core edge, so their mouths stay open for wires.
proc channel {low high axis width} {
    lassign $low low_x0 low_y0 low_x1 low_y1
    lassign $high high_x0 high_y0 high_x1 high_y1
    if {$axis eq "x"} {
        set bottom [expr {max($low_y0, $high_y0)}]
        set top [expr {min($low_y1, $high_y1)}]
        if {$high_x0 <= $low_x1 || $high_x0 - $low_x1 >= $width || $bottom >= $top} { return {} }
        return [list $low_x1 $bottom $high_x0 $top]
    }
    set left [expr {max($low_x0, $high_x0)}]
    set right [expr {min($low_x1, $high_x1)}]
    if {$high_y0 <= $low_y1 || $high_y0 - $low_y1 >= $width || $left >= $right} { return {} }
    return [list $left $low_y1 $right $high_y0]
}

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set blockage_width [dbu $channel_blockage_width]
lassign [box_list $core] core_x0 core_y0 core_x1 core_y1
set channels {}
foreach inst [macro_insts] {
    set box [box_list [$inst getBBox]]
    foreach other [macro_insts] {
        set other_box [box_list [$other getBBox]]
        lappend channels [channel $box $other_box x $blockage_width] [channel $box $other_box y $blockage_width]
    }
    lappend channels \
        [channel [list $core_x0 $core_y0 $core_x0 $core_y1] $box x $blockage_width] \
        [channel $box [list $core_x1 $core_y0 $core_x1 $core_y1] x $blockage_width] \
        [channel [list $core_x0 $core_y0 $core_x1 $core_y0] $box y $blockage_width] \
        [channel $box [list $core_x0 $core_y1 $core_x1 $core_y1] y $blockage_width]
}
foreach rect $channels {
    if {$rect eq ""} continue
    set blockage [odb::dbBlockage_create $block {*}$rect]
    $blockage setSoft
}
lappend report "soft channel blockages [llength [$block getBlockages]]"

# PINS
proc port_names {pattern} {
    lmap bterm [[block] getBTerms] {
        expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }
}

# A variant copies every signal pin of the released layout, its layer, shape and place.
proc copy_def_pins {def_file} {
    set block [block]
    set tech [[ord::get_db] getTech]
    set file [open $def_file]
    set text [read $file]
    close $file
    if {![regexp {\nPINS [0-9]+ ;\n(.*?)\nEND PINS} $text -> section]} {
        error "no PINS section in $def_file"
    }
    set copied 0
    foreach entry [regexp -all -inline {\n\s*- [^;]*;} "\n$section"] {
        if {[string match "*+ SPECIAL*" $entry]} continue
        if {![regexp {^\s*- (\S+) } [string trim $entry] -> name] ||
            ![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x0 y0 x1 y1] ||
            ![regexp {\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} $entry -> x y]} {
            error "pin entry not read: [string range [string trim $entry] 0 80]"
        }
        set bterm [$block findBTerm [string map {\\ {}} $name]]
        if {$bterm eq "NULL"} {
            error "pin $name of $def_file is not a port of the netlist"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        incr copied
    }
    set signal_ports [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]
    if {$copied != [llength $signal_ports]} {
        error "$copied pins copied for [llength $signal_ports] signal ports"
    }
    return $copied
}

# A slot with pin edges of its own keeps each interface's pin order from a released layout: the
# group's pins are sorted by their place clockwise round that layout's die, the sequence starts
# after the widest gap between them, and it is laid out clockwise, evenly, over the group's span of
# its new edge, each pin on the track nearest its share.
proc def_pin_order {def_file} {
    set file [open $def_file]
    set text [read $file]
    close $file
    if {![regexp {\nDIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $text -> x0 y0 width height] ||
        ![regexp {\nPINS [0-9]+ ;\n(.*?)\nEND PINS} $text -> section]} {
        error "no die area or PINS section in $def_file"
    }
    set places {}
    foreach entry [regexp -all -inline {\n\s*- [^;]*;} "\n$section"] {
        if {[string match "*+ SPECIAL*" $entry]} continue
        if {![regexp {^\s*- (\S+) } [string trim $entry] -> name] ||
            ![regexp {\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} $entry -> x y]} {
            error "pin entry not read: [string range [string trim $entry] 0 80]"
        }
        # Clockwise from the south-west corner: up the west edge, along the north edge, down the
        # east edge and back along the south edge.
        set edges [list west $x north [expr {$height - $y}] east [expr {$width - $x}] south $y]
        set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
        switch $edge {
            west { set position $y }
            north { set position [expr {$height + $x}] }
            east { set position [expr {$height + $width + $height - $y}] }
            south { set position [expr {2 * $height + $width + $width - $x}] }
        }
        dict set places [string map {\\ {}} $name] $position
    }
    return [list [expr {2 * ($width + $height)}] $places]
}

proc place_pin_groups {def_file groups} {
    set block [block]
    set tech [[ord::get_db] getTech]
    lassign [def_pin_order $def_file] perimeter places
    set die [$block getDieArea]
    set placed {}
    set lines {}
    foreach {group patterns edge low high} $groups {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    if {[dict exists $placed $name]} {
                        error "$name falls in two pin groups"
                    }
                    if {![dict exists $places $name]} {
                        error "$name has no place in $def_file"
                    }
                    lappend names [list $name [dict get $places $name]]
                    dict set placed $name $group
                    break
                }
            }
        }
        if {![llength $names]} {
            error "pin group $group matches no port"
        }
        set names [lsort -integer -index 1 $names]
        set widest -1
        set start 0
        set count [llength $names]
        for {set index 0} {$index < $count} {incr index} {
            set here [lindex $names $index 1]
            set next [lindex $names [expr {($index + 1) % $count}] 1]
            set gap [expr {($next - $here + $perimeter) % $perimeter}]
            if {$count == 1} { set gap $perimeter }
            if {$gap > $widest} {
                set widest $gap
                set start [expr {($index + 1) % $count}]
            }
        }
        set sequence [lmap entry [concat [lrange $names $start end] [lrange $names 0 $start-1]] { lindex $entry 0 }]

        set layer_name [expr {$edge in {west east} ? $::pin_hor_layer : $::pin_ver_layer}]
        set grid [$block findTrackGrid [$tech findLayer $layer_name]]
        set tracks [lsort -integer [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]]
        set step [expr {($high - $low) / double($count)}]
        set used {}
        set index 0
        foreach name $sequence {
            set share [expr {($index + 0.5) * $step}]
            set along [expr {$edge in {west north} ? $low + $share : $high - $share}]
            set target [dbu $along]
            set track [lindex $tracks 0]
            foreach candidate $tracks {
                if {abs($candidate - $target) < abs($track - $target)} {
                    set track $candidate
                }
            }
            if {[dict exists $used $track]} {
                error "pins $name and [dict get $used $track] on one track"
            }
            dict set used $track $name
            switch $edge {
                west { set location [list 0 [microns $track]] }
                east { set location [list [microns [$die xMax]] [microns $track]] }
                south { set location [list [microns $track] 0] }
                north { set location [list [microns $track] [microns [$die yMax]]] }
            }
            place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
            incr index
        }
        lappend lines [format "pins %-10s %3d on the %s edge from %.2f to %.2f um: %s ... %s" $group $count $edge \
            [microns [lindex [lsort -integer [dict keys $used]] 0]] [microns [lindex [lsort -integer [dict keys $used]] end]] \
            [lindex $sequence 0] [lindex $sequence end]]
    }
    set signal_ports [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]} }]
    set left [lmap name $signal_ports { expr {[dict exists $placed $name] ? [continue] : $name} }]
    if {[llength $left]} {
        error "ports in no pin group: [lrange $left 0 9]"
    }
    return $lines
}

if {[info exists outline_def]} {
    lappend report "pins copied [copy_def_pins $outline_def]"
} elseif {[info exists pin_groups]} {
    set report [concat $report [place_pin_groups $pin_order_def $pin_groups]]
} else {
    place_pin -pin_name clk -layer $pin_hor_layer -location [list 0 $clock_pin_offset] -force_to_die_boundary
    place_pin -pin_name axi_clk -layer $pin_ver_layer -location [list $clock_pin_offset 0] -force_to_die_boundary

    lassign $scheduler_pin_span lower upper
    set channel_bottom [microns [[[dict get $placed_macros $lower] getBBox] yMax]]
    set channel_top [microns [[[dict get $placed_macros $upper] getBBox] yMin]]
    set west_start [expr {2 * $clock_pin_offset}]

    set_io_pin_constraint -pin_names [port_names cls_*] -region top:0-$classifier_pin_limit
    set_io_pin_constraint -pin_names [port_names sch_*] -region right:$channel_bottom-$channel_top
    set_io_pin_constraint -pin_names [concat [port_names s_axi_*] axi_rst_n] -region bottom:$west_start-$axi_pin_limit
    set_io_pin_constraint -pin_names [concat rst_n test_mode scan_en [port_names scan_*]] -region left:$west_start-$die_height
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
}

# Pins stay where they are from here on
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

# UTILIZATION
set tap_count 0
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr tap_count
        set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
    }
}
set utilization [expr {($cell_area + $scan_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
lappend report [format "taps %d, %.0f um2" $tap_count $tap_area]
lappend report [format "utilization %.2f%% (target %.1f%%, tolerance %.1f points)" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_tolerance}]]

set report_file [open $report_dir/floorplan.rpt w]
puts $report_file [join $report \n]
close $report_file
puts [join $report \n]

if {abs($utilization - $core_utilization) > $utilization_tolerance} {
    error "utilization is off target"
}

save_stage 1_floorplan
