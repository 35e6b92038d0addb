# Words: output folder, SDC file, folder of the SRAM Liberty copies, then the RTL files.
lassign $argv out_dir sdc_file ram_lib_dir
set rtl_files [lrange $argv 3 end]
set kit $env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
# The slow corner comes first, since the first library sets the units.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty [lsort [glob $ram_lib_dir/sky130_sram_*.lib]]
# An updated kit brings its own technology LEF.
if {[info exists env(SYNTH_TECH_LEF)] && $env(SYNTH_TECH_LEF) ne ""} {
    read_lef $env(SYNTH_TECH_LEF)
} else {
    read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
}
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef [lsort [glob $kit/sky130_sram_macros/lef/sky130_sram_*_1rw1r_32x*_8.lef]]

# CELLS
# Probe and low-power cells are the kit's usual exclusions. Scan flops come in with the scan swap
# after the floorplan, and enable flops would turn into the slower scan enable flops there.
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}
# A layout on an updated kit also leaves out the masters that the update bans, one name a line.
if {[info exists env(SYNTH_BANNED_LIST)] && $env(SYNTH_BANNED_LIST) ne ""} {
    set banned [split [string trim [read [open $env(SYNTH_BANNED_LIST)]]] \n]
    if {![llength $banned]} {
        error "the banned list $env(SYNTH_BANNED_LIST) is empty"
    }
    set dont_use [concat $dont_use $banned]
}
set_dont_use $dont_use

# REGISTERS
# Registers keep their names and polarity so the sign-off RTL check and equivalence pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every unit stays a module while logic is optimised across the borders, so that cells carry
# their unit's name in the flat netlist.
set_keep_hierarchy -all -across

# DESIGN
set include_words {}
if {[info exists env(RTL_INCLUDE)]} {
    foreach folder $env(RTL_INCLUDE) { lappend include_words -include $folder }
}
read_rtl -top mre_top {*}$include_words {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# An enable that never turns off would otherwise remove its instantiated clock gate.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

# SYNTHESIS
synthesize -stages $out_dir/stages

# NETLIST AND REPORTS
write_netlist -flat -paths $out_dir/mre_top.v
report_results > $out_dir/results.txt
report_design_area > $out_dir/area.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
