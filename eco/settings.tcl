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

# METAL-ONLY FIX
# The base layers are those of the ECO's final layout.
set eco_dir build/eco/pnr
set eco_stage eco_final

# Cells of the fix, each taken from a spare: role, kind, the tap or cell that it is placed
# nearest, and its pins' nets. A net is a tap of the database (found by the stage) or a new net of
# the fix. A pin left out stays on its tie net, so the mux2 of read data bit 1 selects a low input
# with the ID select, and that of the access error with a status write.
set fix_cells {
    drop_member_repeater buf_4    drop_member          {A drop_member X drop_member_far}
    drop_credit_repeater buf_4    drop_credit          {A drop_credit X drop_credit_far}
    drop_either          nor2_2   drop_packet          {A drop_packet B drop_member_far Y drop_none}
    drop_credit_invert   inv_2    drop_either          {A drop_credit_far Y drop_credit_n}
    drop_any             nand2_2  drop_either          {A drop_none B drop_credit_n Y drop_any}
    drop_any_repeater    buf_4    drop_either          {A drop_any X drop_any_far}
    status_write         nand3_2  select_status        {A write B full_strobe C select_status Y status_write_n}
    status_write_invert  inv_2    status_write         {A status_write_n Y status_write}
    error_select         mux2_2   error_term           {A0 error_term S status_write X error_term_fixed}
    drop_flag            sdfxtp_1 select_status        {D drop_next CLK clock_leaf SCD scan_previous SCE scan_enable Q drop_seen}
    clear_execute        nor2_2   drop_flag            {A status_write_n B not_execute Y status_write_execute}
    clear_gate           nand2_2  drop_flag            {A status_write_execute B write_bit2 Y drop_clear_n}
    drop_hold            a21oi_2  drop_flag            {A1 drop_seen A2 drop_clear_n B1 drop_any_far Y drop_hold_n}
    drop_next            nor2_2   drop_flag            {A drop_hold_n B core_reset Y drop_next}
    read_status          nand2_2  drop_flag            {A select_status B drop_seen Y status_drop_n}
    read_invert          inv_2    register_bit2        {A register_bit2 Y register_bit2_n}
    read_join            nand2_2  register_bit2        {A register_bit2_n B status_drop_n Y register_bit2_fixed}
    id_bit1              mux2_2   register_bit1        {A0 register_bit1 S select_id X register_bit1_fixed}
    id_bit8              mux2_2   id_config_terms      {A0 id_config_terms A1 select_id S select_id X id_config_terms_fixed}
}

# The fix's net that each cut pin joins in place of its old one
set cut_nets {
    error_term_fixed      error_term
    register_bit2_fixed   register_bit2
    register_bit1_fixed   register_bit1
    id_config_terms_fixed id_config_terms
    drop_seen             scan_next
}

# ns at ss on the fix's routed nets, under the 0.5 ns limit for sign-off's own extraction
set fix_slew_limit 0.45
