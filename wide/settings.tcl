# KIT UPDATE
# The derivative is laid out on the updated kit, as the grade is: its technology LEF, wire RC,
# extraction rules and banned masters, which no stage of the flow may take.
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

# OUTLINE
# The slot fixes the die. The core is sized inside it from the measured cells at the flow's
# utilization, 2:1 within the aspect tolerance, with at least the released layouts' margins
# (14.72 um on the west and east, 10.88 um on the south and north) and centred on the site grid.
set die_size {3380.0 1690.0}
set core_aspect {2 1}
set core_aspect_tolerance 0.01
set core_min_margin {14.72 10.88}

# MACROS
# A north row (lists, sequence table, one queue memory) with its read ports facing the spine, and
# a south row (templates, the other queue memory) likewise, each row's port 0 toward its die-edge
# channel for the table bus. The queue memories stand one above the other at the east end around
# the head buffers, the group table at the west end of the spine by the classifier pins. The
# templates stand under the lists, which leaves the middle of the south row to the AXI4-Lite logic,
# the table port and the clock entry.
# The macros west of the clock entry are turned about their upright axis (north row R180, south row
# and group table MY), which puts port 0's clock, address and control pins on their east sides,
# 450 to 680 um nearer the table port and the clock entry. In the plan's orientation (MX and R0
# throughout) global routing had 187 congested edges against 5, most in the channel between the
# lists where L1's port 0 pins stood, and the latest clk sink came 0.4 ns later at ss.
set plan_core_height 1667.36
set macros {
    u_queue_ram_lo  sky130_sram_2kbyte_1rw1r_32x512_8  MX    {east 60}                    {north 60}
    u_seq_ram       sky130_sram_2kbyte_1rw1r_32x512_8  MX    {west_of u_queue_ram_lo 60}  {north 60}
    u_list_ram_hi   sky130_sram_2kbyte_1rw1r_32x512_8  R180  {west_of u_seq_ram 60}       {north 60}
    u_list_ram_lo   sky130_sram_2kbyte_1rw1r_32x512_8  R180  {west_of u_list_ram_hi 60}   {north 60}
    u_queue_ram_hi  sky130_sram_2kbyte_1rw1r_32x512_8  R0    {east 60}                    {south 80}
    u_tmpl_ram_lo   sky130_sram_1kbyte_1rw1r_32x256_8  MY    {align u_list_ram_lo}        {south 80}
    u_tmpl_ram_hi   sky130_sram_1kbyte_1rw1r_32x256_8  MY    {east_of u_tmpl_ram_lo 60}   {south 80}
    u_group_ram     sky130_sram_1kbyte_1rw1r_32x256_8  MY    {west 60}                    {middle 645}
}

# PINS
# Each interface keeps the clockwise order of its pins in the 4:3 die (the ECO's final DEF) and is
# spread evenly over its span of die edge, in um from the die's south-west corner. Classifier and
# scheduler take the middle third of their edges; on the south edge the host bus lies west of the
# clocks and resets, which sit together at the middle, and the test ports east of them.
set pin_order_def build/wide/pin_order.def
set pin_groups {
    classifier {cls_*}                                west  563.33 1126.67
    scheduler  {sch_*}                                east  563.33 1126.67
    host_bus   {s_axi_*}                              south 1420.0 1660.0
    clocks     {clk axi_clk rst_n axi_rst_n}          south 1675.0 1705.0
    test       {test_mode scan_en scan_in* scan_out*} south 1720.0 1810.0
}

# FLOORPLAN CHECK
# The derivative's own targets: its ratio and the pin sides and spans above.
set check_aspect 2.0
set check_pin_rules {
    cls_*      west  563.33 1126.67
    sch_*      east  563.33 1126.67
    s_axi_*    south 1420.0 1660.0
    clk        south 1675.0 1705.0
    axi_clk    south 1675.0 1705.0
    rst_n      south 1675.0 1705.0
    axi_rst_n  south 1675.0 1705.0
    test_mode  south 1720.0 1810.0
    scan_en    south 1720.0 1810.0
    scan_in*   south 1720.0 1810.0
    scan_out*  south 1720.0 1810.0
}

# SCAN
# Chains fan out from the scan pins on the south edge, each over a sector of the die seen from
# them, out along one half of the sector and back along the other, so both ends lie near the pins.
set scan_order radial

# PLACEMENT REPAIR
# test_mode also reaches the reset bypass cells, which once saw 0.536 ns of slew at sign-off on the
# grade's layout on a net that repair had left unbuffered under its case analysis.
set repair_constant_ports test_mode

# CLOCK TREE
# As for the grade: the tree builder's own wire model takes the kit's maximum rules, which built a
# faster tree than the update's rules on the grade; extraction and every judgement of the tree use
# the update's rules.
set clock_estimate_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# Extracted less estimated difference of the axi_clk and clk means at ss and ff, read off the
# previous run of the same tree (the grade's {-0.074 0.031} at first, which left -0.111 and +0.186 ns).
set axi_estimate_bias {-0.030 0.042}
# Two tree nets whose estimates at ss were under 0.4 ns reached 0.51 ns once routed and extracted,
# against the design's 0.5 ns limit: the builder's wire model takes the kit's rules, the
# extraction the update's. Drivers are sized up until the estimate is under 0.33 ns.
set clock_net_slew 0.33

# SRAM CLOCK GATES
# The grade's feeds for the gated macro pins: stronger buffers, more tries, higher in the tree.
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_16
set sram_clock_tries 40
set sram_clock_levels 7
# The far macros' port 0 pins lay 1.0 to 1.6 mm from the nearest tree net above their capture
# registers. Repeaters 400 um apart put three or four clkbuf_16 stages of about 0.25 ns each at ss
# on that way and left the pins 0.41 to 0.75 ns after their captures. The wire between them adds
# little, so they stand up to 800 um apart.
set sram_repeater_distance 800

# TREE SLEW
# As for the grade: a tree net left over 0.4 ns at ss with its largest driver gets a second one.
set clock_split_slew 0.4
