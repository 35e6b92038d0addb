source flow/common.tcl

# One corner alone in the session, since with several loaded the fast view took the slow
# corner's clock-to-output.
set corner $::env(PNR_CORNER)
read_liberty [dict get $corner_libs $corner]
foreach master $sram_masters {
    read_liberty [file join $macro_dir $master.lib]
}
set final_stage [expr {[info exists ::env(PNR_FINAL_STAGE)] ? $::env(PNR_FINAL_STAGE) : "11_final"}]
read_db $out_dir/$final_stage.odb
set ::clock_tree_built 1
read_constraints
read_spef $out_dir/mre_top_$corner.spef

file mkdir $out_dir/views
write_timing_model -library_name mre_top_$corner $out_dir/views/mre_top_$corner.lib
