source flow/settings.tcl

set out_dir $::env(PNR_OUT)
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $out_dir/macros/$master.lef
}
read_def $out_dir/11_final.def

# MEND CELLS AND THEIR NETS
# Selection works only with the GUI running, so this script is run with -gui, off screen.
if {![gui::enabled]} {
    error "the mend picture needs the GUI, run with -gui"
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells [lmap inst [$block getInsts] { expr {[string match axi_mend_* [$inst getName]] ? $inst : [continue]} }]
if {[llength $cells] != 2} {
    error "[llength $cells] mend cells found, not 2"
}
set nets {}
foreach inst $cells {
    select -type Inst -name [$inst getName] -highlight 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    select -type Net -name $name -highlight 2
}

# Over the nets' pins, with a margin
set x0 Inf
set y0 Inf
set x1 -Inf
set y1 -Inf
dict for {name net} $nets {
    set boxes [lmap bterm [$net getBTerms] { $bterm getBBox }]
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
    foreach box $boxes {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [expr {20.0 * $dbu}]
save_image -area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] [expr {($x1 + $margin) / $dbu}] \
    [expr {($y1 + $margin) / $dbu}]] -width 1200 -display_option {Layers/* false} -display_option {Instances/Physical/* false} $out_dir/axi_mend.png
