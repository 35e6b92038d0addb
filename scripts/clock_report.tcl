source flow/common.tcl

set corner $::env(PNR_CORNER)
set stage $::env(PNR_CLOCK_STAGE)
set insertion_limit 3.5
set insertion_aim 3.2
set skew_limit 0.7
# A variant's settings may hold port registers to a window of its own period.
set port_limit [expr {[info exists clock_port_window] ? $clock_port_window : 0.3}]
set sram_limit 0.3
set axi_limit 0.2

read_liberty [dict get $corner_libs $corner]
foreach master $sram_masters {
    read_liberty [file join $macro_dir $master.lib]
}
read_db $out_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
set spef $out_dir/mre_top_$corner.spef
if {[file exists $spef] && $stage in {11_final eco_final fix_final}} {
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Midway between the early and the late arrival of the rising edge, as sign-off takes it
proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc registers {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [string match *sdlclkp* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

set lines {}
set failures 0
proc judge {label value limit} {
    set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
    lappend ::lines [format "%-64s %8.3f ns  limit %5.2f  %s" $label $value $limit $verdict]
}

# CORE CLOCK
set clock_pins [registers clk]
set sram_pins {}
foreach inst [macro_insts] {
    foreach pin {clk0 clk1} {
        lappend sram_pins [get_pins "[$inst getName]/$pin"]
    }
}
set sinks [concat $clock_pins $sram_pins]
set late [lmap pin $sinks { get_property $pin arrival_max_rise }]
set times [lmap pin $sinks { arrival $pin }]
set clock_mean [mean [lmap pin $clock_pins { arrival $pin }]]
lappend lines "corner $corner, stage $stage, $parasitics, [llength $clock_pins] clk registers, [llength $sram_pins] SRAM clock pins"
judge "clk insertion, latest sink" [tcl::mathfunc::max {*}$late] $insertion_limit
set latest [lindex [lsort -real -decreasing -index 1 [lmap pin $sinks time $late { list [get_full_name $pin] $time }]] 0 0]
lappend lines "  latest $latest"
if {[tcl::mathfunc::max {*}$late] > $insertion_aim} {
    lappend lines "  over the $insertion_aim ns aim, which keeps 0.3 ns for the ECO"
}
judge "clk skew over registers and SRAM clock pins" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $skew_limit

# PORT REGISTERS
set skip {clk axi_clk rst_n axi_rst_n test_mode scan_en}
set port_registers {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $skip || [string match scan_in* $name]} continue
    foreach end [get_fanout -from $port -endpoints_only -levels 12] {
        set cell [get_property $end instance]
        if {[get_property $cell is_macro]} continue
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock_pin]} {
            dict set port_registers [get_full_name $clock_pin] $clock_pin
        }
    }
}
foreach port [all_outputs] {
    if {[string match scan_out* [get_full_name $port]]} continue
    foreach start [get_fanin -to $port -startpoints_only -levels 12] {
        if {[get_property $start is_register_clock]} {
            set cell [get_property $start instance]
            if {[get_property $cell is_macro]} continue
            dict set port_registers [get_full_name $start] $start
        }
    }
}
foreach clock {clk axi_clk} {
    set means($clock) [mean [lmap pin [registers $clock] { arrival $pin }]]
}
foreach clock {clk axi_clk} {
    set worst {0.0 none}
    set count 0
    dict for {name pin} $port_registers {
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} continue
        incr count
        set offset [expr {abs([arrival $pin] - $means($clock))}]
        if {$offset > [lindex $worst 0]} {
            set worst [list $offset $name]
        }
    }
    judge "$clock port registers ($count) from their clock's mean" [lindex $worst 0] $port_limit
    lappend lines "  worst [lindex $worst 1]"
}

# SRAM CLOCK PINS
foreach pin $sram_pins {
    set name [get_full_name $pin]
    regexp {^(.*)/clk([01])$} $name -> inst port
    # A port whose read data go nowhere (the queue memories' enqueue port) has no capture register.
    set read_data [lmap data [get_pins $inst/dout$port*] { expr {[llength [get_fanout -from $data -pin_levels 1]] > 1 ? $data : [continue]} }]
    if {![llength $read_data]} {
        lappend lines "$name: read data unconnected, write port only"
        continue
    }
    set captures {}
    foreach data $read_data {
        foreach end [get_fanout -from $data -endpoints_only -levels 12] {
            set cell [get_property $end instance]
            if {[get_property $cell is_macro]} continue
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $clock_pin]} {
                dict set captures [get_full_name $clock_pin] [arrival $clock_pin]
            }
        }
    }
    if {![dict size $captures]} {
        incr failures
        lappend lines "$name: no capture register found, FAIL"
        continue
    }
    judge "$name against its [dict size $captures] capture registers" \
        [expr {abs([arrival $pin] - [mean [dict values $captures]])}] $sram_limit
}

# AXI CLOCK
judge "axi_clk mean ([format %.3f $means(axi_clk)]) against clk mean ([format %.3f $means(clk)])" \
    [expr {abs($means(axi_clk) - $means(clk))}] $axi_limit

lappend lines [expr {$failures ? "CLOCK REPORT FAIL ($failures)" : "CLOCK REPORT PASS"}]
set report [open $report_dir/clock_report_${stage}_$corner.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
