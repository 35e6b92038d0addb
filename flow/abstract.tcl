source flow/common.tcl

# The ECO writes the views of its own final stage.
set final_stage [expr {[info exists ::env(PNR_FINAL_STAGE)] ? $::env(PNR_FINAL_STAGE) : "11_final"}]
load_stage $final_stage
file mkdir $out_dir/views
write_abstract_lef -bloat_occupied_layers $out_dir/views/mre_top.lef
