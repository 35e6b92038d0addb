source flow/common.tcl

# READ PATHS OF THE SRAMS
# Worst setup path from each read port's data at ss on the extracted layout, with the macro's
# clock-to-output in it and the clock-to-output at which the path would fail.
set corner $slow_corner
read_liberty [dict get $corner_libs $corner]
foreach master $sram_masters {
    read_liberty [file join $macro_dir $master.lib]
}
read_db $out_dir/11_final.odb
set ::clock_tree_built 1
read_constraints
read_spef $out_dir/mre_top_$corner.spef

set lines [list [format "%-34s %-5s %-5s %-46s %8s %8s %8s" macro port edge endpoint slack clk_to_q allowed]]
set failures 0
foreach inst [macro_insts] {
    set name [$inst getName]
    foreach port {0 1} {
        set outputs [get_pins -quiet $name/dout$port*]
        set paths [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            lappend lines [format "%-34s %-5s %s" $name $port "no timed read path (write port)"]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        # The path lists data points only: the clock pin's arrival of the launching edge is read
        # off the pin, falling for these macros, whose read data follow the falling edge.
        set output_arrival [get_property [lindex [get_property $path points] 0] arrival]
        set first_pin [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
        set clock_arrival ""
        foreach edge {fall rise} {
            set arrival [get_property [get_pins $name/clk$port] arrival_max_$edge]
            if {$clock_arrival eq "" && $output_arrival - $arrival >= 0.0 && $output_arrival - $arrival < 5.0} {
                set clock_arrival $arrival
                set launch $edge
            }
        }
        if {![string match "$name/dout$port*" $first_pin] || $clock_arrival eq ""} {
            incr failures
            lappend lines [format "%-34s %-5s %s" $name $port "path does not start at the macro's read data"]
            continue
        }
        set clock_to_output [expr {$output_arrival - $clock_arrival}]
        lappend lines [format "%-34s %-5s %-5s %-46s %8.3f %8.3f %8.3f" $name $port $launch \
            [get_full_name [get_property $path endpoint]] $slack $clock_to_output [expr {$clock_to_output + $slack}]]
    }
}
set report [open $report_dir/sram_margin.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} {
    error "$failures read paths could not be read"
}
