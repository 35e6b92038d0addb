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

# PLACEMENT REPAIR
# test_mode also reaches the reset bypass cells, which once saw 0.536 ns of slew at sign-off on a
# net that repair had left unbuffered under its case analysis.
set repair_constant_ports test_mode

# CLOCK TREE
# The tree builder's own wire model takes the kit's maximum rules. On the same placement it built
# a tree of 4.07 ns mean insertion at ss with the update's rules, with smaller trunk drivers, and
# one of 2.74 ns with these. Extraction and every judgement of the tree use the update's rules.
set clock_estimate_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# Read off release 1.3's run of the grade's tree, as for the frozen design. The gated tree of
# release 1.4 keeps it and ends 0.077 ns early at ss and 0.185 ns late at ff.
set axi_estimate_bias {-0.074 0.031}
# Port registers within 3% of the period from their clock's mean
set clock_port_window 0.29

# SRAM CLOCK GATES
# A gate adds about 0.3 ns at ss in front of its macro pin, which left three gated pins 0.35 to
# 0.53 ns after their capture registers with the frozen feeds. Stronger feed buffers and repeaters,
# and feeds from higher in the tree, took the worst to 0.29 ns at the tree stage and 0.20 ns in
# the extracted layout.
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_16
set sram_clock_tries 40
set sram_clock_levels 7

# TIMING REPAIR
# Placement left the queues' 44-level arbitration path to ring_count 0.16 ns short with ideal
# clocks, and the tree's skew took 0.29 ns more from it, which the frozen 0.1 ns margin left at
# +0.31 ns once extracted. Repair aims at the recovery floor instead.
set setup_margin 0.5

# POWER RECOVERY
# Cells off the critical paths are sized down on the routed database. No step may take setup at ss
# under 0.5 ns or hold at ff under 0.1 ns.
set recovery_setup_floor 0.5
set recovery_hold_floor 0.1
set recovery_slack {2.0 1.5 1.0}          ;# ns of setup at ss through a cell, round by round
set recovery_setup_guard 0.1             ;# ns over the floor for the new routes
# Estimated at ss at a sized cell's loads. 0.45 ns became up to 0.534 ns once routed and extracted.
set recovery_slew 0.35
# Extracted after the new routes, under the 0.5 ns limit
set recovery_routed_slew 0.45

# TREE SLEW
# Nets of the gated queue entries whose largest driver kept them over 0.4 ns at ss, and once 0.502
# ns at sign-off, get a second driver for their far loads.
set clock_split_slew 0.4
