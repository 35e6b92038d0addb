# KIT UPDATE
# Views that the kit update writes at build time, in place of the kit's
set kit_dir build/eco/kit
set tech_lef $kit_dir/sky130_fd_sc_hd.tlef
source $kit_dir/layer_rc.tcl
set rc_max_rules $kit_dir/rules.openrcx.sky130A.max.calibre
set rc_nom_rules $kit_dir/rules.openrcx.sky130A.nom.calibre
set rc_min_rules $kit_dir/rules.openrcx.sky130A.min.calibre
set banned_cells [split [string trim [read [open $kit_dir/dont_use.txt]]] \n]
if {[llength $banned_cells] != 7} {
    error "the kit update bans [llength $banned_cells] cells, not seven"
}
set dont_use [concat $dont_use $banned_cells]

# CORNERS
# The typical corner is timed for the impact record only.
set typical_corner tt_025C_1v80
set corner_rules [list ss_100C_1v60 $rc_max_rules tt_025C_1v80 $rc_nom_rules ff_n40C_1v95 $rc_min_rules]
set all_corner_libs [dict merge $corner_libs [list $typical_corner $library_dir/sky130_fd_sc_hd__tt_025C_1v80.lib]]

# FROZEN DESIGN
set frozen_dir build/pnr
set frozen_stage 11_final

# REPLACEMENTS
# The next drive of each banned gate has the same function and pins. Delay cells go to the next
# longer cell of their family, so that hold keeps at least its margin. a222oi has no other drive
# and is rebuilt from an a22o driving an a21oi.
set replacements {
    sky130_fd_sc_hd__a2111oi_1      sky130_fd_sc_hd__a2111oi_2
    sky130_fd_sc_hd__o2111ai_1      sky130_fd_sc_hd__o2111ai_2
    sky130_fd_sc_hd__a32oi_1        sky130_fd_sc_hd__a32oi_2
    sky130_fd_sc_hd__o32ai_1        sky130_fd_sc_hd__o32ai_2
    sky130_fd_sc_hd__dlygate4sd1_1  sky130_fd_sc_hd__dlygate4sd2_1
    sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1
}
set a222_first sky130_fd_sc_hd__a22o_1
set a222_second sky130_fd_sc_hd__a21oi_1
set impact_dir build/eco/impact

# REPAIR
# With the frozen flow's 0.15 ns hold margin the repair padded 1,721 endpoints that met hold with
# 1,266 buffers, although hold was +0.164 ns at ff before it. A margin just under zero repairs
# only real misses, so the ECO changes what the kit update needs.
set eco_hold_margin -0.001

# SCAN ENABLE TREE
# ns at ss on the extracted frozen wires, kept under the 0.5 ns limit for what rerouting adds
set eco_scan_enable_slew 0.45
