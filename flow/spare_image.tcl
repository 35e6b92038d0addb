source flow/settings.tcl
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

set out_dir $::env(PNR_OUT)
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $out_dir/macros/$master.lef
}
read_def $out_dir/11_final.def

# SPARE GROUPS
# Selection works only with the GUI running, so this script is run with -gui, off screen.
if {![gui::enabled]} {
    error "the spare picture needs the GUI, run with -gui"
}
select -type Inst -name ${spare_prefix}* -highlight 1
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tops {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> index]} continue
    set box [$inst getBBox]
    set corner [list [$box xMin] [$box yMax]]
    if {[dict exists $tops $index]} {
        lassign [dict get $tops $index] x y
        set corner [list [expr {min($x, [$box xMin])}] [expr {max($y, [$box yMax])}]]
    }
    dict set tops $index $corner
}
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
dict for {index corner} $tops {
    lassign $corner x y
    set anchor [expr {$x < $middle ? "bottom left" : "bottom right"}]
    add_label -position [list [expr {$x / $dbu}] [expr {$y / $dbu + 3.0}]] -anchor $anchor -color cyan -size 12 g$index
}

# Cells and macros without routing, taps and fill, over the whole die, because the GUI's window
# would otherwise set the area.
save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] \
    [expr {[$die yMax] / $dbu}]] -width 1600 -display_option {Layers/* false} -display_option {Instances/Physical/* false} \
    $out_dir/spares.png
