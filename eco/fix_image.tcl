source flow/settings.tcl
source eco/settings.tcl

set out_dir $::env(PNR_OUT)
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $out_dir/macros/$master.lef
}
read_def $out_dir/fix_final.def

# USED SPARES AND THEIR NETS
# Selection works only with the GUI running, so this script is run with -gui, off screen.
if {![gui::enabled]} {
    error "the fix picture needs the GUI, run with -gui"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set used {}
set nets {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}\\d+_u\\d+\$" [$inst getName]]} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
        }
    }
    if {$output eq ""} continue
    lappend used $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match ${spare_prefix}*_low* [$net getName]]} {
            dict set nets [$net getName] $net
        }
    }
}
if {![llength $used]} {
    error "no spare in use"
}
foreach inst $used {
    select -type Inst -name [$inst getName] -highlight 1
}
dict for {name net} $nets {
    select -type Net -name $name -highlight 2
}

# Over the used spares, with a margin
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
foreach inst $used {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {40.0 * $dbu}]
set corners {}
set counts {}
foreach inst $used {
    regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> group
    set box [$inst getBBox]
    dict incr counts $group
    set corner [list [$box xMax] [$box yMax]]
    if {[dict exists $corners $group]} {
        lassign [dict get $corners $group] x y
        set corner [list [expr {max($x, [$box xMax])}] [expr {max($y, [$box yMax])}]]
    }
    dict set corners $group $corner
}
dict for {group corner} $corners {
    lassign $corner x y
    add_label -position [list [expr {$x / $dbu + 2.0}] [expr {$y / $dbu}]] -anchor "bottom left" -color yellow -size 12 \
        "g$group: [dict get $counts $group] used"
}
save_image -area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] [expr {($x1 + $margin) / $dbu}] \
    [expr {($y1 + $margin) / $dbu}]] -width 1200 -display_option {Layers/* false} -display_option {Instances/Physical/* false} $out_dir/fix.png
