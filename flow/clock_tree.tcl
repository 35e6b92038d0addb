source flow/common.tcl

load_corner_stage 6_detail_place
read_constraints
# The builder balanced on estimates 0.9 ns under the extracted tree; where the tool can, its
# estimates follow the slow corner's extraction rules instead.
if {![info exists clock_estimate_rules]} {
    set clock_estimate_rules $rc_max_rules
}
layout_hook layout_estimate_rules $clock_estimate_rules
set block [block]
set db [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_buffer {master_name name input x y} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Late arrivals at the slow corner, where the tree is balanced
proc arrivals {pins} {
    lmap name $pins { get_property [get_pins $name] arrival_max_rise }
}

proc mean_arrival {pins} {
    set times [arrivals $pins]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc spread {pins} {
    set times [arrivals $pins]
    format "%.3f to %.3f ns, mean %.3f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# New clock nets are marked as such at once, since estimates price clock and signal nets apart.
proc clock_output {inst} {
    [[[block] findInst [get_full_name $inst]] findITerm X] getNet
}

proc add_delay {driven_pin name location master} {
    set inst [insert_buffer -buffer_cell $master -load_pins [list $driven_pin] \
        -buffer_name $name -net_name ${name}_net -location $location]
    [clock_output $inst] setSigType CLOCK
    estimate_parasitics -placement
    return $inst
}

# Undoes add_delay: the driven pin goes back onto the delay cell's input net.
proc remove_delay {inst_name} {
    set inst [[block] findInst $inst_name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}

# Delay cells go in while they bring the pins' mean nearer the target. Each step takes whichever
# of the coarse and the fine cell lands nearer, since a coarse cell that overshoots can still beat
# the gap it closes and left one pin 0.31 ns late.
proc even_out {driven_pins pins target location prefix} {
    set added 0
    set gap [expr {$target - [mean_arrival $pins]}]
    while {$gap > $::clock_tap_tolerance && $added < 20} {
        set best {}
        foreach master [list $::clock_delay_cell $::clock_fine_delay_cell] {
            set inst [add_delay $driven_pins ${prefix}_$added [lmap value $location { microns $value }] $master]
            set new_gap [expr {$target - [mean_arrival $pins]}]
            remove_delay [get_full_name $inst]
            if {abs($new_gap) < abs($gap) && ($best eq "" || abs($new_gap) < abs([lindex $best 0]))} {
                set best [list $new_gap $master]
            }
        }
        if {$best eq ""} break
        add_delay $driven_pins ${prefix}_$added [lmap value $location { microns $value }] [lindex $best 1]
        set gap [expr {$target - [mean_arrival $pins]}]
        incr added
    }
    return $added
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked early, so the SRAM clock pins are
# taken off the clock for the build and hang on the register tree afterwards. A gated pin hangs
# there by its gate's clock pin, and its arrival is judged at the macro.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
set sram_feeds {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set pin [[$iterm getMTerm] getName]
        dict lappend sram_pins [$inst getName] $pin
        dict set sram_feeds [$inst getName]/$pin $iterm
        $iterm disconnect
    } elseif {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        set loads [lmap load [$gated getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
        set macro [[lindex $loads 0] getInst]
        set pin [[[lindex $loads 0] getMTerm] getName]
        dict lappend sram_pins [$macro getName] $pin
        dict set sram_feeds [$macro getName]/$pin $iterm
        $iterm disconnect
    }
}

# TREES
# The builder spends skew on timing unless bounded. Its non-default rules are left off, because
# they stopped global routing of clock nets (GRT-0183).
# A tree built as one of several tries takes the try's fanout bound.
if {[info exists ::env(PNR_CLOCK_FANOUT)]} {
    set clock_tree_fanout $::env(PNR_CLOCK_FANOUT)
}
set_max_fanout $clock_tree_fanout [current_design]
clock_tree_synthesis -max_skew $clock_tree_skew -max_slew $clock_tree_slew -distance_between_buffers $clock_buffer_distance \
    -sink_clustering_size $clock_cluster_size -apply_ndr none -buf_list $clock_tree_cells
estimate_parasitics -placement

# TREE SLEW
# The builder left inner nets whose far loads see up to 0.75 ns of slew at ss, and one of them
# reached sign-off at 0.77 ns against the design's 0.5 ns limit. Their drivers are sized up within
# their family until the estimate is under clock_net_slew.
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
set upsized 0
set left {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    while {[load_slew $net] > $clock_net_slew} {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} break
        set larger [lsort -integer [lmap cell $clock_tree_cells {
            expr {[regexp "^${family}(\[0-9\]+)\$" $cell -> other] && $other > $size ? $other : [continue]} }]]
        if {![llength $larger]} {
            lappend left [$net getName]
            break
        }
        replace_cell [$inst getName] $family[lindex $larger 0]
        incr upsized
    }
}
estimate_parasitics -placement

# A net whose driver is already the largest of its family keeps a slow edge. Where
# clock_split_slew is set, such a net over it gets a second driver of the same master beside the
# first, fed from the same input, for the loads on the far side along the net's longer extent. A
# split that leaves the worst slew of both nets and the new input no better is undone.
set split 0
if {[info exists clock_split_slew]} {
    foreach name $left {
        set net [$block findNet $name]
        set before [load_slew $net]
        if {$before <= $clock_split_slew} continue
        set driver [[$net getFirstOutput] getInst]
        set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set places [lmap iterm $loads { center [$iterm getInst] }]
        set xs [lmap place $places { lindex $place 0 }]
        set ys [lmap place $places { lindex $place 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set order [lsort -integer -index 1 [lmap iterm $loads place $places { list $iterm [lindex $place $axis] }]]
        set far [lmap pair [lrange $order [expr {[llength $order] / 2}] end] { lindex $pair 0 }]
        set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
        set clone_net [odb::dbNet_create $block ${name}_split]
        $clone_net setSigType CLOCK
        set clone_input [$clone findITerm [[$input getMTerm] getName]]
        $clone_input connect [$input getNet]
        [lindex [lmap iterm [$clone getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $clone_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $clone_net
        }
        $clone setLocation {*}[$driver getLocation]
        $clone setPlacementStatus PLACED
        estimate_parasitics -placement
        set clone_pin [get_pins [$clone getName]/[[$input getMTerm] getName]]
        set after [tcl::mathfunc::max [load_slew $net] [load_slew $clone_net] [get_property $clone_pin slew_max]]
        if {$after >= $before} {
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbInst_destroy $clone
            odb::dbNet_destroy $clone_net
            estimate_parasitics -placement
            continue
        }
        incr split
    }
}

# Nets of the ungated clk tree that carry the clock upright, with their drivers' output pins
proc upright_nets {net {upright 1}} {
    set found {}
    if {$upright} {
        dict set found $net 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {__(clk)?buf_[0-9]+$} $master]} {
            set found [dict merge $found [upright_nets [[[$iterm getInst] findITerm X] getNet] $upright]]
        } elseif {[regexp {__(clk)?inv_[0-9]+$} $master]} {
            set found [dict merge $found [upright_nets [[[$iterm getInst] findITerm Y] getNet] [expr {!$upright}]]]
        }
    }
    return $found
}

set report {}
lappend report "$upsized tree drivers sized up for slew, [llength $left] nets left over [format %.2f $clock_net_slew] ns [lrange $left 0 4], $split of them split"
set clock_registers {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro] && ![string match *sdlclkp* [get_property [get_property $pin instance] ref_name]]} {
        lappend clock_registers [get_full_name $pin]
    }
}
set clock_mean [mean_arrival $clock_registers]
lappend report "clk registers: [spread $clock_registers]"

# The ungated tree net above a register clock pin, through clock gates
proc tree_net_of {pin_name} {
    set net [[[block] findITerm $pin_name] getNet]
    for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
        if {[dict exists $::tree_nets $net]} {
            return $net
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return NULL
}

# The next upright tree net above a tree net, past inverters
proc parent_net {net} {
    for {set level 0} {$level < 3} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
        if {[dict exists $::tree_nets $net]} {
            return $net
        }
    }
    return NULL
}

# A place inside a macro or its halo moves to the nearest point just outside, since the
# legalizer would otherwise carry the cell off and leave a long wire.
proc clear_of_macros {x y} {
    set margin [dbu [expr {$::macro_halo + 2.0}]]
    foreach inst [macro_insts] {
        set box [$inst getBBox]
        set x_low [expr {[$box xMin] - $margin}]
        set x_high [expr {[$box xMax] + $margin}]
        set y_low [expr {[$box yMin] - $margin}]
        set y_high [expr {[$box yMax] + $margin}]
        if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
        set moves [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
            [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# The buffer stands at the pin where the tree net is near, else within sram_feed_reach of the net's
# driver on the way to the pin, so that the long wire hangs on the buffer and not on the tree.
proc feed_location {net pin_location} {
    lassign [center [[$net getFirstOutput] getInst]] x y
    lassign $pin_location pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    set reach [dbu $::sram_feed_reach]
    if {$distance <= $reach} {
        return [clear_of_macros {*}$pin_location]
    }
    set share [expr {double($reach) / $distance}]
    clear_of_macros [expr {round($x + ($pin_x - $x) * $share)}] [expr {round($y + ($pin_y - $y) * $share)}]
}

# Feeds the pin's buffer from a tree net, with repeaters at most clock_buffer_distance apart
# (or sram_repeater_distance, where a variant sets it) between the buffer and the pin. Repeaters of an earlier try are taken out first.
set repeater_inputs {}
proc feed_pin {buffer net pin_location pin_name} {
    foreach driven [lreverse $::repeater_inputs] {
        remove_delay [regsub {/A$} $driven {}]
    }
    set ::repeater_inputs {}
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[feed_location $net $pin_location]
    lassign [center $buffer] x y
    lassign $pin_location pin_x pin_y
    set distance [expr {[info exists ::sram_repeater_distance] ? $::sram_repeater_distance : $::clock_buffer_distance}]
    set count [expr {int(ceil(double(abs($pin_x - $x) + abs($pin_y - $y)) / [dbu $distance])) - 1}]
    set load $pin_name
    for {set index $count} {$index >= 1} {incr index -1} {
        set share [expr {double($index) / ($count + 1)}]
        set name [$buffer getName]_repeater_$index
        set place [clear_of_macros [expr {round($x + ($pin_x - $x) * $share)}] [expr {round($y + ($pin_y - $y) * $share)}]]
        set inst [insert_buffer -buffer_cell $::sram_clock_buffer -load_pins [list $load] -buffer_name $name \
            -net_name ${name}_net -location [lmap value $place { microns $value }]]
        [clock_output $inst] setSigType CLOCK
        set load [get_full_name $inst]/A
        lappend ::repeater_inputs $load
    }
    estimate_parasitics -placement
}

proc capture_registers {inst_name port} {
    set captures {}
    foreach pin [get_pins -quiet $inst_name/dout$port*] {
        foreach end [get_fanout -from $pin -endpoints_only -levels 12] {
            set cell [get_property $end instance]
            if {[get_property $cell is_macro]} continue
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $clock_pin]} {
                dict set captures [get_full_name $clock_pin] 1
            }
        }
    }
    dict keys $captures
}

# Each SRAM clock pin gets a buffer, fed from a leaf of the tree that clocks the registers
# capturing that port's read data, or from an upright net up to sram_clock_levels above such a
# leaf. The candidate that brings the pin nearest their mean arrival wins, and delay cells follow
# where the pin is still early.
set tree_nets [upright_nets $clock_net]
set sram_targets {}
foreach {name pins} $sram_pins {
    set inst [$block findInst $name]
    foreach pin $pins {
        set captures [capture_registers $name [string index $pin end]]
        set iterm [dict get $sram_feeds $name/$pin]
        set feed_pin [$iterm getInst]
        set feed_pin [expr {$feed_pin eq $inst ? "$name/$pin" : "[$feed_pin getName]/[[$iterm getMTerm] getName]"}]
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

        # A write port whose read data go nowhere follows the registers of the whole clock.
        set leaves {}
        if {[llength $captures]} {
            set target [mean_arrival $captures]
            foreach capture $captures {
                set net [tree_net_of $capture]
                if {$net ne "NULL"} {
                    dict set leaves $net 1
                }
            }
        } else {
            set target $clock_mean
        }
        # Registers on axi_clk (the AXI port's reads) have no clk leaf: any tree net may then serve.
        if {![dict size $leaves]} {
            set leaves $tree_nets
        }
        set candidates {}
        foreach net [dict keys $leaves] {
            set lineage [list $net]
            for {set level 0} {$level < $sram_clock_levels && [lindex $lineage end] ne "NULL"} {incr level} {
                lappend lineage [parent_net [lindex $lineage end]]
            }
            foreach candidate $lineage {
                if {$candidate eq "NULL" || [dict exists $candidates $candidate]} continue
                set driver [$candidate getFirstOutput]
                if {$driver eq "NULL"} continue
                lassign [center [$driver getInst]] x y
                dict set candidates $candidate [microns [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]]
            }
        }
        set nets [lmap {net distance} [lsort -real -stride 2 -index 1 $candidates] { set net }]
        set nets [lrange $nets 0 [expr {$sram_clock_tries - 1}]]

        # Captures far from the pin (the AXI side's reads) would leave a long wire at the pin, so
        # tree nets near the pin, and those above them, are tried as well.
        set near {}
        foreach net [dict keys $tree_nets] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $net in $nets} continue
            lassign [center [$driver getInst]] x y
            lappend near $net [microns [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]]
        }
        foreach {net distance} [lrange [lsort -real -stride 2 -index 1 $near] 0 [expr {$sram_clock_tries / 2 * 2 - 1}]] {
            set lineage [list $net]
            for {set level 0} {$level < $sram_clock_levels && [lindex $lineage end] ne "NULL"} {incr level} {
                lappend lineage [parent_net [lindex $lineage end]]
            }
            foreach candidate $lineage {
                if {$candidate eq "NULL" || $candidate in $nets} continue
                set driver [$candidate getFirstOutput]
                if {$driver eq "NULL"} continue
                lassign [center [$driver getInst]] x y
                lappend nets $candidate
                dict set candidates $candidate [microns [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]]
            }
        }

        set buffer_name clock_sram_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin
        set buffer [new_buffer $sram_clock_buffer $buffer_name [lindex $nets 0] {*}$location]
        $iterm connect [[$buffer findITerm X] getNet]
        # Each candidate is tried with its repeaters, and the one that brings the pin nearest the
        # target without a slow edge keeps it. Delay cells can take up an early pin, never a late
        # one, so lateness weighs more.
        set best {}
        foreach net $nets {
            feed_pin $buffer $net $location $feed_pin
            set slew [tcl::mathfunc::max {*}[lmap driven [concat [list $buffer_name/A $feed_pin $name/$pin] $::repeater_inputs] {
                get_property [get_pins $driven] slew_max }]]
            set gap [expr {$target - [mean_arrival $name/$pin]}]
            set pin_slew [get_property [get_pins $name/$pin] slew_max]
            set error [expr {($gap > 0 ? $gap * $sram_early_weight : -$gap) + ($slew > $sram_input_slew ? 10.0 : 0.0) \
                + ($pin_slew > $sram_pin_slew ? 10.0 : 0.0)}]
            puts [format "%s/%s from %s, %.0f um, %d repeaters: %.3f ns, worst slew %.3f ns" $name $pin [$net getName] \
                [dict get $candidates $net] [llength $::repeater_inputs] [mean_arrival $name/$pin] $slew]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $net]
            }
        }
        feed_pin $buffer [lindex $best 1] $location $feed_pin
        set repeater_inputs {}
        set added [even_out $buffer_name/A $name/$pin $target [center $buffer] ${buffer_name}_delay]
        dict set sram_targets $name/$pin $target
        lappend report [format "%s/%s: %.3f ns against %.3f, %d delay cells, fed from %s; %d capture registers" \
            $name $pin [mean_arrival $name/$pin] $target $added [[lindex $best 1] getName] [llength $captures]]
    }
}

# AXI CLOCK ROOT
# The axi_clk tree is short, so buffers at its root bring its mean to that of clk.
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_registers {}
foreach pin [all_registers -clock axi_clk -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro] && ![string match *sdlclkp* [get_property [get_property $pin instance] ref_name]]} {
        lappend axi_registers [get_full_name $pin]
    }
}
set root_loads [lmap iterm [$axi_net getITerms] { expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]} }]
if {[llength $root_loads] != 1} {
    error "axi_clk drives [llength $root_loads] pins after the tree, not one root buffer"
}
set before [mean_arrival $axi_registers]
# The clock report compares the means at the middle of each clock's source latency window, at ss
# and at ff. Late arrivals here are the slow corner's and carry the whole window, early ones the
# fast corner's without it, so each corner's difference is read off one of them and the half
# windows, taken at the root pins. Buffers go in while they lower the worse of the two, since the
# window is fixed while the trees shrink at ff (0.26 ns late there when ss alone was balanced).
proc half_window {pin} {
    expr {([get_property [get_pins $pin] arrival_max_rise] - [get_property [get_pins $pin] arrival_min_rise]) / 2.0}
}

proc mean_early {pins} {
    set times [lmap name $pins { get_property [get_pins $name] arrival_min_rise }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc axi_errors {} {
    set offset [expr {$::axi_half_window - $::clock_half_window}]
    lassign $::axi_estimate_bias slow_bias fast_bias
    list [expr {[mean_arrival $::axi_registers] - $offset - [mean_arrival $::clock_registers] + $slow_bias}] \
        [expr {[mean_early $::axi_registers] + $offset - [mean_early $::clock_registers] + $fast_bias}]
}

proc worst_error {} {
    tcl::mathfunc::max {*}[lmap value [axi_errors] { expr {abs($value)} }]
}

set clock_root [lindex [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]} }] 0]
set axi_half_window [half_window [lindex $root_loads 0]]
set clock_half_window [half_window $clock_root]

# The buffers stand beside the root buffer, so that none drives the long wire from the pin.
set root [$block findInst [lindex [split [lindex $root_loads 0] /] 0]]
set location [lmap value [center $root] { microns $value }]
# The window at both corners is narrow, since the 0.4 ns midpoint of the source window does not
# scale from ss to ff while both trees do. A strong cell drives the root buffer, each delay cell's
# shift of the two errors is measured alone ahead of it, every mix of up to axi_chain_length cells
# is scored by the sum of their shifts, and the best mix is built ahead of the driver.
set added 0
set axi_chain [list [get_full_name [add_delay [lindex $root_loads 0] axi_clock_delay_$added $location $axi_root_driver]]]
incr added
set driven [lindex $axi_chain 0]/A
set shifts {}
lassign [axi_errors] start_slow start_fast
foreach master $axi_delay_cells {
    set inst [add_delay $driven axi_clock_delay_trial $location $master]
    lassign [axi_errors] slow fast
    remove_delay [get_full_name $inst]
    dict set shifts $master [list [expr {$slow - $start_slow}] [expr {$fast - $start_fast}]]
}
proc best_mix {masters count slow fast} {
    set best [list [expr {max(abs($slow), abs($fast))}] {}]
    if {![llength $masters] || $count == 0} {
        return $best
    }
    set master [lindex $masters 0]
    lassign [dict get $::shifts $master] slow_shift fast_shift
    for {set used 0} {$used <= $count} {incr used} {
        lassign [best_mix [lrange $masters 1 end] [expr {$count - $used}] \
            [expr {$slow + $used * $slow_shift}] [expr {$fast + $used * $fast_shift}]] worst mix
        set mix [concat [lrepeat $used $master] $mix]
        if {$worst < [lindex $best 0] - 0.001 || ($worst < [lindex $best 0] + 0.001 && [llength $mix] < [llength [lindex $best 1]])} {
            set best [list $worst $mix]
        }
    }
    return $best
}
lassign [best_mix [dict keys $shifts] [expr {$axi_chain_length - 1}] $start_slow $start_fast] predicted mix
foreach master $mix {
    lappend axi_chain [get_full_name [add_delay $driven axi_clock_delay_$added $location $master]]
    incr added
}
lappend report [format "axi_clk mix %s predicted at %.3f ns worst, built at %.3f ns" \
    [lmap master $mix { regsub {sky130_fd_sc_hd__} $master {} }] $predicted [worst_error]]
dict for {master shift} $shifts {
    lappend report [format "  %s alone moves axi_clk %+.3f ns at ss, %+.3f ns at ff" [regsub {sky130_fd_sc_hd__} $master {}] {*}$shift]
}

# The cells of a chain do not add up exactly, so single cells are then swapped for others while
# the worse corner improves.
set swaps 0
set improved 1
while {$improved && $swaps < 20} {
    set improved 0
    foreach name $axi_chain {
        set original [[[$block findInst $name] getMaster] getName]
        set best [list [worst_error] $original]
        foreach master $axi_delay_cells {
            if {$master eq $original} continue
            replace_cell $name $master
            estimate_parasitics -placement
            set error [worst_error]
            set slew [get_property [get_pins [lindex $root_loads 0]] slew_max]
            if {$slew <= $root_input_slew && $error < [lindex $best 0] - 0.001} {
                set best [list $error $master]
            }
        }
        replace_cell $name [lindex $best 1]
        estimate_parasitics -placement
        if {[lindex $best 1] ne $original} {
            set improved 1
            incr swaps
        }
    }
}

lassign [axi_errors] slow_error fast_error
lappend report "axi_clk chain [lmap name $axi_chain { regsub {sky130_fd_sc_hd__} [[[$block findInst $name] getMaster] getName] {} }], $swaps swaps"
lappend report [format "axi_clk mean %.3f ns before, %.3f ns after %d buffers, clk mean %.3f ns; against clk %+.3f ns at ss, %+.3f ns at ff" \
    $before [mean_arrival $axi_registers] $added $clock_mean $slow_error $fast_error]

# KEEP
# Later repairs resized the SRAM feeds and buffered their wires as signal nets, which left SRAM
# pins up to 0.7 ns off their captures. The cells put in here and their nets are kept as built.
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^(clock_sram_|axi_clock_delay_)} [$inst getName]]} continue
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
    incr kept
}
dict for {pin iterm} $sram_feeds {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    $inst setDoNotTouch 1
    [[$inst findITerm GCLK] getNet] setDoNotTouch 1
    incr kept
}
lappend report "$kept SRAM feed, SRAM clock gate and axi_clk delay cells kept from repair"

# LEGALIZE
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
dict for {pin target} $sram_targets {
    lappend report [format "%s after legalizing: %.3f ns against %.3f" $pin [mean_arrival $pin] $target]
}

# REPORT
set summary $report_dir/clock_tree.rpt
set file [open $summary w]
puts $file [join $report \n]
close $file
puts [join $report \n]
report_clock_latency -digits 3 >> $summary
report_clock_skew -digits 3 >> $summary
report_clock_skew -hold -digits 3 >> $summary
report_worst_slack -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -digits 3 >> $summary
report_cts -out_file $report_dir/clock_tree_cells.rpt

save_stage 7_clock_tree
