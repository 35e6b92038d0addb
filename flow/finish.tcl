source flow/common.tcl

load_corner_stage $::env(PNR_FINISH_INPUT)
set block [block]

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# CHECKS
set summary $report_dir/finish.rpt
check_antennas
detailed_route -check_only -output_drc $report_dir/finish_drc.rpt
set file [open $summary w]
puts $file "instances [llength [$block getInsts]]"
close $file
report_design_area >> $summary

# A cell named like a net stops netlist readers that keep one name space for both.
set net_names {}
foreach net [$block getNets] {
    dict set net_names [$net getName] 1
}
set clashes [lmap inst [$block getInsts] { expr {[dict exists $net_names [$inst getName]] ? [$inst getName] : [continue]} }]
if {[llength $clashes]} {
    error "[llength $clashes] cells are named like nets: [lrange $clashes 0 9]"
}

# Sign-off reads this database and DEF, written before any extraction.
save_stage 11_final
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $out_dir/11_final.v
