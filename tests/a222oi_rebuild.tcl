set out_dir $::env(REBUILD_OUT)
set case_dir tests/cases/a222oi
set top a222oi_case
file mkdir $out_dir

# MASTERS
# Read from the ECO settings as text, because sourcing them needs the kit update's views. The
# selftest passes a wrong second gate.
set settings [read [open eco/settings.tcl]]
foreach variable {a222_first a222_second} {
    if {![regexp -line "^set $variable (\\S+)\$" $settings -> $variable]} {
        error "eco/settings.tcl sets no $variable"
    }
}
if {[info exists ::env(REBUILD_SECOND)]} {
    set a222_second $::env(REBUILD_SECOND)
}
puts "masters $a222_first and $a222_second"

# CASE
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_verilog $case_dir/$top.v
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]

proc a222oi_names {block} {
    lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__a222oi_1" ? [$inst getName] : [continue]}
    }
}
set before [a222oi_names $block]

# REBUILD
source eco/rebuild.tcl
set rebuilt [rebuild_a222oi $block $db $a222_first $a222_second]
dict for {name parts} $rebuilt {
    set placement [lmap part $parts {
        set inst [$block findInst $part]
        list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]
    }]
    puts "$name -> $placement"
}
write_verilog $out_dir/$top.v

# CHECKS
set left [a222oi_names $block]
if {[llength $left]} {
    error "a222oi_1 left: $left"
}
if {[dict size $rebuilt] == 0 || [lsort [dict keys $rebuilt]] ne [lsort $before]} {
    error "rebuilt [lsort [dict keys $rebuilt]], not the case's [lsort $before]"
}
puts "REBUILD PASS [dict size $rebuilt] a222oi_1 rebuilt"
