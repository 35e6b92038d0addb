source flow/common.tcl

load_corner_stage $::env(PNR_MEND_INPUT)
set ::clock_tree_built 1
read_constraints
set_thread_count $route_thread_count
set block [block]
set report {}

# PARASITICS
proc read_extracted {tag} {
    foreach {corner rules} [list $::slow_corner $::rc_max_rules $::fast_corner $::rc_min_rules] {
        extract_parasitics -ext_model_file $rules
        write_spef $::out_dir/axi_mend_${tag}_$corner.spef
    }
    foreach corner [list $::slow_corner $::fast_corner] {
        read_spef -corner $corner $::out_dir/axi_mend_${tag}_$corner.spef
    }
}

proc slacks {} {
    list [worst_slack -max -corner $::slow_corner] [worst_slack -min -corner $::fast_corner]
}

read_extracted before
lassign [slacks] setup_before hold_before
set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
lappend report [format "before: setup WNS %.3f ns at ss, hold WNS %.3f ns at ff" $setup_before $hold_before]

set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
global_route -start_incremental

# PORT NETS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Antenna diodes stay on their nets and count as no load.
proc loads_of {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }
}

proc is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__((clk)?buf_[0-9]+|bufbuf_[0-9]+|dlygate[0-9a-z]+_[0-9]+|dlymetal[0-9a-z]+_[0-9]+)$} \
        [[$inst getMaster] getName]
}

# The read valid as the logic sees it: past the cell that buffers the port, which every port
# needs ahead of its logic, when that cell is its only load.
set port_net [[$block findBTerm s_axi_arvalid] getNet]
set valid_net $port_net
set port_loads [loads_of $port_net]
if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
    set valid_net [[[lindex $port_loads 0] getInst] findITerm X]
    set valid_net [$valid_net getNet]
}
set moved_loads [loads_of $valid_net]
if {![llength $moved_loads]} {
    error "s_axi_arvalid drives no logic"
}

# Each ready as its output gate gives it: ahead of the port's output buffer, if it has one.
set readies {}
foreach port {s_axi_awready s_axi_wready s_axi_arready} {
    set net [[$block findBTerm $port] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "$port has no driving cell"
    }
    if {[is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    dict set readies $port $net
}

# The mended RTL is the laid-out one with the read valid replaced, in each of its uses, by the
# read offer. A layout that already carries the mend has no such structure, and the stage fails.
foreach iterm $moved_loads {
    if {[string match axi_mend_* [[$iterm getInst] getName]]} {
        error "the layout already carries the read-order mend"
    }
}

# CELLS
# offer = arvalid & ((awready & wready) | arready)
set db [ord::get_db]
set either_ready [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__a21o_1] axi_mend_ready]
set offer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_2] axi_mend_offer]
set ready_net [odb::dbNet_create $block axi_mend_ready_net]
set offer_net [odb::dbNet_create $block axi_mend_offer_net]
[$either_ready findITerm A1] connect [dict get $readies s_axi_awready]
[$either_ready findITerm A2] connect [dict get $readies s_axi_wready]
[$either_ready findITerm B1] connect [dict get $readies s_axi_arready]
[$either_ready findITerm X] connect $ready_net
[$offer findITerm A] connect $valid_net
[$offer findITerm B] connect $ready_net
[$offer findITerm X] connect $offer_net
foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $offer_net
}
lappend report "read valid [$valid_net getName]: [llength $moved_loads] loads moved to [$offer_net getName]"
dict for {port net} $readies {
    lappend report "  $port taken from [$net getName]"
}

# PLACEMENT
# Both cells start at the middle of the valid's driver and its old loads, and only they move.
set x 0
set y 0
set points $moved_loads
if {[driver_of $valid_net] ne "NULL"} {
    lappend points [driver_of $valid_net]
}
foreach iterm $points {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set x [expr {$x / [llength $points]}]
set y [expr {$y / [llength $points]}]
foreach inst [list $either_ready $offer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect

set locked {}
foreach inst [$block getInsts] {
    if {$inst in [list $either_ready $offer] || [$inst getPlacementStatus] ne "PLACED"} continue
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
foreach inst [list $either_ready $offer] {
    set location [$inst getLocation]
    lappend report [format "%s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
        [microns [lindex $location 0]] [microns [lindex $location 1]]]
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved} {
    error "$moved cells moved besides the mend's own"
}

# ROUTING
set touched [concat [list $valid_net $ready_net $offer_net] [dict values $readies]]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/axi_mend_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set violations [check_antennas]
if {![string is integer -strict $violations]} {
    error "check_antennas gave no count"
}
if {$violations} {
    repair_antennas $diode_cell -iterations 3 -ratio_margin $antenna_margin
    detailed_route -output_drc $report_dir/axi_mend_antenna_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    set violations [check_antennas]
}
lappend report "[llength $touched] nets routed again, antenna violations after routing: $violations"
if {$violations} {
    error "$violations antenna violations left"
}

# FLOORS
read_extracted after
lassign [slacks] setup_after hold_after
set limits_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
lappend report "slew and capacitance violations: [join $limits_before /] before, [join $limits_after /] after"
lappend report [format "after: setup WNS %.3f ns at ss, hold WNS %.3f ns at ff" $setup_after $hold_after]
foreach pin [list axi_mend_ready/X axi_mend_offer/X] {
    set path [find_timing_paths -through [get_pins $pin] -corner $slow_corner -path_delay max]
    lappend report [format "setup through %s at ss: %.3f ns" $pin [get_property $path slack]]
    set path [find_timing_paths -through [get_pins $pin] -corner $fast_corner -path_delay min]
    lappend report [format "hold through %s at ff: %.3f ns" $pin [get_property $path slack]]
}
set file [open $report_dir/axi_mend.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]
if {[lindex $limits_after 0] > [lindex $limits_before 0] || [lindex $limits_after 1] > [lindex $limits_before 1]} {
    report_check_types -max_slew -max_capacitance -violators -digits 3
    error "the mend broke slew or capacitance limits"
}
if {$setup_after < min($setup_before, 0.0) || $hold_after < min($hold_before, 0.0)} {
    error "the mend left negative slack"
}
foreach tag {before after} {
    foreach corner [list $slow_corner $fast_corner] {
        file delete $out_dir/axi_mend_${tag}_$corner.spef
    }
}

save_stage 10_2_axi_mend
