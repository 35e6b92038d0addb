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
read_def $out_dir/11_final.def

# Signal and clock wires over the cells, without the supply grid, taps and fill
save_image -width 1600 -display_option {Instances/Physical/* false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $out_dir/routed.png
