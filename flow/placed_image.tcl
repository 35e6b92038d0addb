source flow/settings.tcl
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

set out_dir $::env(PNR_OUT)
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $out_dir/macros/$master.lef
}
read_def $out_dir/6_detail_place.def

# Cells, macros and blockages, without the supply grid and the taps
save_image -width 1600 -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    $out_dir/placed.png
