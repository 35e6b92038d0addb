# KIT UPDATE
# The grade is laid out on the updated kit: its technology LEF, wire RC, extraction rules and
# banned masters, which no stage of the flow may take.
set kit_dir build/eco/kit
set tech_lef $kit_dir/sky130_fd_sc_hd.tlef
source $kit_dir/layer_rc.tcl
set rc_max_rules $kit_dir/rules.openrcx.sky130A.max.calibre
set rc_min_rules $kit_dir/rules.openrcx.sky130A.min.calibre
set banned_cells [split [string trim [read [open $kit_dir/dont_use.txt]]] \n]
if {[llength $banned_cells] != 7} {
    error "the kit update bans [llength $banned_cells] cells, not seven"
}
set dont_use [concat $dont_use $banned_cells]

# FLOORPLAN
# Die, core and pins of the kit-update ECO's layout, copied to the grade's build folder
set outline_def build/fast/outline.def

# CLOCK TREE
# The tree builder's own wire model takes the kit's maximum rules. On the same placement it built
# a tree of 4.07 ns mean insertion at ss with the update's rules, with smaller trunk drivers, and
# one of 2.74 ns with these. Extraction and every judgement of the tree use the update's rules.
set clock_estimate_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# Read off the grade's previous run of the same tree, as for the frozen design
set axi_estimate_bias {-0.074 0.031}
# Port registers within 3% of the period from their clock's mean
set clock_port_window 0.29
