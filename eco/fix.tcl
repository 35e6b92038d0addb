source flow/common.tcl
source eco/settings.tcl

# ECO LAYOUT AS MADE
read_corner_libraries
read_db $eco_dir/$eco_stage.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints
source eco/settings.tcl
set block [block]
set report {}

set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# NETLIST QUERIES
set registers {}
foreach inst [$block getInsts] {
    if {[string match *df* [[$inst getMaster] getName]]} {
        regsub {\$[^$]*$} [string map {\\ {}} [$inst getName]] {} name
        dict lappend registers $name $inst
    }
}
proc find_register {name} {
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "register $name not found once"
    }
    return [lindex [dict get $::registers $name] 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driving cell"
}

proc master_kind {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
    return $kind
}

# The cell that drives a net, past any buffers and inverter pairs that repair put in
proc logic_driver {net} {
    set inverted 0
    while 1 {
        set inst [[driver $net] getInst]
        if {[regexp {^(clk)?buf_[0-9]+$} [master_kind $inst]]} {
            set net [pin_net $inst A]
        } elseif {[regexp {^(clk)?inv_[0-9]+$} [master_kind $inst]]} {
            set net [pin_net $inst A]
            set inverted [expr {!$inverted}]
        } else {
            break
        }
    }
    if {$inverted} {
        error "net reaches [$inst getName] through an odd number of inverters"
    }
    return $inst
}

proc expect_kind {inst pattern what} {
    if {![regexp "^$pattern\$" [master_kind $inst]]} {
        error "$what: [$inst getName] is a [master_kind $inst], not $pattern"
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# TAPS
# Named registers of the table port, and the core reset after its synchronizer's test mux, which
# the plan takes by name because nearby register clears also carry the AXI-side reset.
set taps {}
foreach {tap register} {
    drop_packet      u_table_port.event_pulse[2]
    drop_member      u_table_port.event_pulse[3]
    drop_credit      u_table_port.event_pulse[4]
    write            u_table_port.write
    full_strobe      u_table_port.full_strobe
    select_id        u_table_port.register_select[0]
    select_config    u_table_port.register_select[1]
    select_status    u_table_port.register_select[3]
    write_bit2       u_table_port.wdata[2]
} {
    dict set taps $tap [pin_net [find_register $register] Q]
}

set reset_mux {}
foreach iterm [[pin_net [find_register u_core_reset_sync.second_stage] Q] getITerms] {
    if {[string match mux2i* [master_kind [$iterm getInst]]]} {
        lappend reset_mux [$iterm getInst]
    }
}
if {[llength $reset_mux] != 1} {
    error "core reset: [llength $reset_mux] test muxes after the synchronizer"
}
set reset_inverter [lindex [lmap iterm [[pin_net [lindex $reset_mux 0] Y] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}] 0]
expect_kind $reset_inverter {(clk)?inv_[0-9]+} "core reset inverter"
dict set taps core_reset [pin_net $reset_inverter Y]

# CUT POINTS
# access_error: an a21o holds it outside execute (A1 not execute, A2 the register) or loads the
# execute error (B1).
set error_register [find_register u_table_port.access_error]
set error_mux [[driver [pin_net $error_register D]] getInst]
expect_kind $error_mux {a21o_[0-9]} "access_error next state"
if {[logic_driver [pin_net $error_mux A2]] ne $error_register} {
    error "access_error next state: A2 of [$error_mux getName] is not the register"
}
dict set taps not_execute [pin_net $error_mux A1]
set execute_inverter [[driver [dict get $taps not_execute]] getInst]
expect_kind $execute_inverter {inv_[0-9]+} "execute decode"
dict set taps execute [pin_net $execute_inverter A]
set cuts [dict create error_term [$error_mux findITerm B1]]

# Read data bit 2: the register-value terms of bit 2 come out of an a2111o into the o21ai that
# selects them against the table word.
set bit2_select [[driver [pin_net [find_register u_table_port.access_rdata[2]] D]] getInst]
expect_kind $bit2_select {a21oi_[0-9]} "read data bit 2"
set bit2_register_or [[driver [pin_net $bit2_select B1]] getInst]
expect_kind $bit2_register_or {o21ai_[0-9]} "read data bit 2 register select"
expect_kind [logic_driver [pin_net $bit2_register_or B1]] {a2111o_[0-9]} "read data bit 2 register terms"
dict set cuts register_bit2 [$bit2_register_or findITerm B1]

# Read data bit 1: the a221oi's B pair gives NOT (bit 1 terms OR not execute); B2 carries the
# counter terms.
set bit1_select [logic_driver [pin_net [[driver [pin_net [find_register u_table_port.access_rdata[1]] D]] getInst] B1]]
expect_kind $bit1_select {a221oi_[0-9]} "read data bit 1"
set bit1_terms [logic_driver [pin_net $bit1_select B2]]
expect_kind $bit1_terms {a221oi_[0-9]} "read data bit 1 counter terms"
dict set cuts register_bit1 [$bit1_select findITerm B2]

# Read data bits 0 and 8: ID and CONFIG share one or3 of (not execute, select_id, select_config).
# Its select_id pin moves to select_config, which drops the ID term from bit 0, and the other
# load of the or3 (bit 8) gets select_id back through a mux2 that selects select_id with itself.
set shared_or {}
foreach iterm [[dict get $taps select_id] getITerms] {
    set inst [$iterm getInst]
    if {[string match or3_* [master_kind $inst]] && [pin_net $inst C] eq [dict get $taps select_config]} {
        lappend shared_or $iterm
    }
}
if {[llength $shared_or] != 1} {
    error "ID and CONFIG: [llength $shared_or] or3 cells read both selects"
}
set id_pin [lindex $shared_or 0]
set shared_net [pin_net [$id_pin getInst] X]
set bit0_load {}
foreach iterm [$shared_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match a211oi_* [master_kind [$iterm getInst]]]} {
        lappend bit0_load $iterm
    } else {
        if {[dict exists $cuts id_config_terms]} {
            error "ID and CONFIG: [$shared_net getName] has more than one bit 8 load"
        }
        dict set cuts id_config_terms $iterm
    }
}
if {[llength $bit0_load] != 1} {
    error "ID and CONFIG: [llength $bit0_load] bit 0 loads of [$shared_net getName]"
}

# SPARES
# Each cell of the fix takes the nearest unused spare of its kind to the tap or the fix cell that
# the table names for it.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match ${::spare_prefix}*_low* [$net getName]]} {
            return 0
        }
    }
    return 1
}

set spares {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}\[0-9\]+_u\[0-9\]+\$" [$inst getName]] && [spare_free $inst]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}

dict for {cut iterm} $cuts {
    dict set taps $cut [$iterm getNet]
}

set used {}
set placed {}
foreach {role kind near pins} $fix_cells {
    if {[dict exists $placed $near]} {
        set anchor [center [dict get $placed $near]]
    } elseif {[dict exists $cuts $near]} {
        set anchor [center [[dict get $cuts $near] getInst]]
    } elseif {[dict exists $taps $near]} {
        set anchor [center [[driver [dict get $taps $near]] getInst]]
    } else {
        error "$role: nothing named $near to stand near"
    }
    set best {}
    set best_distance {}
    foreach inst [dict get $spares sky130_fd_sc_hd__$kind] {
        if {[dict exists $used [$inst getName]]} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no unused $kind spare left for $role"
    }
    dict set used [$best getName] $role
    dict set placed $role $best
    lappend report [format "%-20s %-8s %-16s %7.1f um from %s" $role $kind [$best getName] [microns $best_distance] $near]
}

# TAP COPIES
# Repair left buffered copies of many register outputs, and of the core reset. Each cell joins
# the copy of like polarity with a pin nearest to it, so that weak register outputs carry no long
# new wire.
proc copies {net {wanted 0}} {
    set found [list $net 0]
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current polarity]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [master_kind $inst]
            if {[regexp {^(clk)?buf_[0-9]+$} $kind]} {
                set next_polarity $polarity
            } elseif {[regexp {^(clk)?inv_[0-9]+$} $kind]} {
                set next_polarity [expr {!$polarity}]
            } else {
                continue
            }
            set output [pin_net $inst [expr {[string match *buf* $kind] ? "X" : "Y"}]]
            if {[dict exists $found $output]} continue
            dict set found $output $next_polarity
            lappend queue $output $next_polarity
        }
    }
    lmap {copy polarity} $found { expr {$polarity == $wanted ? $copy : [continue]} }
}

# Copies driven by a drive-1 cell are taken only where no other is left.
proc nearest_copy {net inst {polarity 0}} {
    lassign [center $inst] x y
    set candidates [copies $net $polarity]
    set strong [lmap copy $candidates {
        expr {[regexp {_[01]$} [master_kind [[driver $copy] getInst]]] ? [continue] : $copy}
    }]
    if {[llength $strong]} {
        set candidates $strong
    }
    set best [lindex $candidates 0]
    set best_distance {}
    foreach copy $candidates {
        foreach iterm [$copy getITerms] {
            lassign [center [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
    }
    return $best
}

set copied_taps {drop_packet drop_member drop_credit write full_strobe select_id select_config select_status
    write_bit2 core_reset execute}

# SCAN CHAINS
proc read_scan_chains {file_name} {
    set chains {}
    set handle [open $file_name]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)} $line -> index clock length in out]} {
            dict set chains $index [dict create clock $clock in $in out $out flops {}]
        } elseif {[string trim $line] ne "" && ![string match #* $line]} {
            dict with chains $index { lappend flops [string trim $line] }
        }
    }
    close $handle
    return $chains
}

proc write_scan_chains {file_name chains index position flop} {
    dict with chains $index { set flops [linsert $flops [expr {$position + 1}] $flop] }
    set handle [open $file_name w]
    puts $handle "# chain N clock CLOCK length L in PORT out PORT, then its flops in shift order from the scan input"
    dict for {number chain} $chains {
        dict with chain {
            puts $handle "chain $number clock $clock length [llength $flops] in $in out $out"
            puts $handle [join $flops \n]
        }
    }
    close $handle
}

# SCAN LINK
# The flag goes between two neighbouring flops of a clk chain, the pair nearest to it whose first
# flop's clock leaf is never gated. It takes that flop's clock leaf and scan enable net.
proc never_gated {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set inst [[driver $net] getInst]
        if {[string match *lclkp* [master_kind $inst]]} {
            return 0
        }
        if {![regexp {^(clk)?(buf|inv)_[0-9]+$} [master_kind $inst]]} {
            return 0
        }
        set net [pin_net $inst A]
    }
}

set chains [read_scan_chains $frozen_dir/scan_chains.txt]
set flag [dict get $placed drop_flag]
lassign [center $flag] flag_x flag_y
set link {}
set link_distance {}
dict for {index chain} $chains {
    if {[dict get $chain clock] ne "clk"} continue
    set flops [dict get $chain flops]
    for {set position 0} {$position + 1 < [llength $flops]} {incr position} {
        set first [$block findInst [lindex $flops $position]]
        set second [$block findInst [lindex $flops $position+1]]
        lassign [center $first] x1 y1
        lassign [center $second] x2 y2
        set distance [expr {abs($x1 - $flag_x) + abs($y1 - $flag_y) + abs($x2 - $flag_x) + abs($y2 - $flag_y)}]
        if {$link ne "" && $distance >= $link_distance} continue
        if {[pin_net $second SCD] ne [pin_net $first Q]} continue
        if {![never_gated [pin_net $first CLK]]} continue
        set link [list $index $position $first $second]
        set link_distance $distance
    }
}
if {$link eq ""} {
    error "no link of a clk chain with an ungated clock"
}
lassign $link chain_index chain_position chain_first chain_second
dict set taps scan_previous [pin_net $chain_first Q]
dict set taps clock_leaf [pin_net $chain_first CLK]
dict set taps scan_enable [pin_net $chain_first SCE]
dict set cuts scan_next [$chain_second findITerm SCD]
lappend report "scan: chain $chain_index between [$chain_first getName] and [$chain_second getName], clock [[dict get $taps clock_leaf] getName], enable [[dict get $taps scan_enable] getName]"

# EDITS
# Spares, their tie nets and the nets that the fix joins may carry dont-touch, which the database
# enforces on edits. It is lifted from those alone and set again once the wires are in.
set lifted {}
proc lift {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::lifted $object
    }
}
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
global_route -start_incremental

dict for {cut iterm} $cuts {
    lift [$iterm getInst]
    lift [$iterm getNet]
    touch [$iterm getNet]
    dict set taps $cut [$iterm getNet]
    $iterm disconnect
}
lift [$id_pin getInst]
lift [$id_pin getNet]
touch [$id_pin getNet]
$id_pin disconnect
set config_copy [nearest_copy [dict get $taps select_config] [$id_pin getInst]]
lift $config_copy
$id_pin connect $config_copy
touch $config_copy

set nets {}
foreach {role kind near pins} $fix_cells {
    set inst [dict get $placed $role]
    lift $inst
    dict for {pin name} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            lift [$iterm getNet]
            touch [$iterm getNet]
            $iterm disconnect
        }
        if {$name eq "not_execute"} {
            set net [nearest_copy [dict get $taps execute] $inst 1]
        } elseif {$name in $copied_taps} {
            set net [nearest_copy [dict get $taps $name] $inst]
        } elseif {[dict exists $taps $name]} {
            set net [dict get $taps $name]
        } else {
            if {![dict exists $nets $name]} {
                dict set nets $name [odb::dbNet_create $block fix_$name]
            }
            set net [dict get $nets $name]
        }
        lappend report [format "    %-20s %-4s %s" $role $pin [$net getName]]
        lift $net
        touch $net
        $iterm connect $net
    }
}

# Each cut pin joins the fix's net that replaces its old one.
dict for {name cut} $cut_nets {
    [dict get $cuts $cut] connect [dict get $nets $name]
}

# ROUTING
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/fix_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# ANTENNAS
# No diode can be added on metal, so violations are cured by bridges to another layer.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas]
    if {![string is integer -strict $violations]} {
        error "check_antennas gave no count"
    }
    lappend report "antenna check round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas $diode_cell -jumper_only -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/fix_antenna_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
}

foreach object $lifted {
    $object setDoNotTouch 1
}

# SLEW
# Every pin of the nets that the fix routed, on wires extracted by the updated rules at ss, with
# a margin under the limit for sign-off's own extraction.
extract_parasitics -ext_model_file $rc_max_rules
write_spef $out_dir/fix_check_$slow_corner.spef
read_spef -corner $slow_corner $out_dir/fix_check_$slow_corner.spef
set slow_pins {}
set worst 0.0
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $fix_slew_limit} {
            lappend slow_pins [format "%s %.3f" [get_full_name $pin] $slew]
        }
    }
}
lappend report [format "worst slew on the routed nets at %s: %.3f ns, limit %.2f" $slow_corner $worst $fix_slew_limit]
if {[llength $slow_pins]} {
    puts [join $report \n]
    error "slew over $fix_slew_limit ns at [llength $slow_pins] pins: [lrange $slow_pins 0 19]"
}
file delete $out_dir/fix_check_$slow_corner.spef

# BASE LAYERS
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend changed "$name added"
    } elseif {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "$name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $start]} {
    lappend changed "[expr {[dict size $start] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
    error "the fix changed cells: [lrange $changed 0 9]"
}

# REPORT AND CHAINS
lappend report "[dict size $used] spares used, [dict size $touched] nets routed again, no cell added, removed, moved or resized"
set file [open $report_dir/fix.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

write_scan_chains $out_dir/scan_chains.txt $chains $chain_index $chain_position [$flag getName]
detailed_route -check_only -output_drc $report_dir/fix_final_drc.rpt
save_stage fix_final
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $out_dir/fix_final.v
