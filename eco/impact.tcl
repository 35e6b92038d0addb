source flow/common.tcl
source eco/settings.tcl

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)

# FROZEN DESIGN UNDER THE UPDATED VIEWS
read_liberty [dict get $all_corner_libs $corner]
foreach master $sram_masters {
    read_liberty [file join $frozen_dir macros $master.lib]
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [file join $frozen_dir macros $master.lef]
}
read_def $frozen_dir/$frozen_stage.def
set ::clock_tree_built 1
read_constraints
source eco/settings.tcl

# PARASITICS
# Timing reads the written SPEF, as in the flow's extraction stage.
extract_parasitics -ext_model_file [dict get $corner_rules $corner]
set spef [expr {$mode eq "func" ? "$out_dir/mre_top_$corner.spef" : "$out_dir/mre_top_${mode}_$corner.spef"}]
write_spef $spef
read_spef $spef

# TIMING
set report $report_dir/impact_${mode}_$corner.rpt
set file [open $report w]
puts $file [format "%s %s setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner [worst_slack -max] [worst_slack -min]]
close $file
report_tns -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -fields {slew cap} -digits 3 >> $report
report_checks -path_delay min -fields {slew cap} -digits 3 >> $report

# BANNED CELLS
# The instances that the ECO must replace, by master
if {$mode eq "func" && $corner eq $slow_corner} {
    set banned {}
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $banned_cells} {
            dict lappend banned $master [$inst getName]
        }
    }
    set file [open $report_dir/impact_banned.rpt w]
    set total 0
    foreach master $banned_cells {
        set names [expr {[dict exists $banned $master] ? [dict get $banned $master] : {}}]
        incr total [llength $names]
        puts $file [format "%-36s %5d" $master [llength $names]]
    }
    puts $file [format "%-36s %5d" "banned total" $total]
    dict for {master names} $banned {
        puts $file "$master: [join $names { }]"
    }
    close $file

    # The clock report reads the frozen layout under the updated technology from here.
    write_db $out_dir/$frozen_stage.odb
}
