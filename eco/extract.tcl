source flow/common.tcl
source eco/settings.tcl

set stage [expr {[info exists ::env(PNR_FINAL_STAGE)] ? $::env(PNR_FINAL_STAGE) : "eco_final"}]
load_corner_stage $stage
set ::clock_tree_built 1
read_constraints
source eco/settings.tcl

# PARASITICS
# The updated rules, maximum RC at ss and minimum at ff
foreach {corner rules} [list $slow_corner $rc_max_rules $fast_corner $rc_min_rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $out_dir/mre_top_$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $out_dir/mre_top_$corner.spef
}

# REPORT
set summary $report_dir/${stage}_extract.rpt
set file [open $summary w]
foreach corner [list $slow_corner $fast_corner] {
    puts $file [format "%s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $file
report_tns -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_check_types -max_slew -max_capacitance -max_fanout >> $summary
unset_case_analysis [get_ports $scan_enable_port]
set file [open $summary a]
puts $file "with the scan enable free:"
close $file
report_check_types -max_slew -max_capacitance >> $summary
set paths $report_dir/${stage}_extract_paths.rpt
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 -format end > $paths
report_checks -path_delay min -group_path_count $report_path_count -endpoint_path_count 1 -format end >> $paths
foreach corner [list $slow_corner $fast_corner] {
    report_checks -path_delay max -scene $corner -fields {slew cap fanout} -digits 3 >> $paths
    report_checks -path_delay min -scene $corner -fields {slew cap fanout} -digits 3 >> $paths
}

write_sdc -map_hpins $out_dir/mre_top.sdc
