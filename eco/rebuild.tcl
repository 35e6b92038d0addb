proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[[$inst getMaster] getName] has no output"
}

# An a222oi_1 becomes an a22o, for the A and B terms, driving an a21oi that adds the C term. The
# second gate keeps the old name and output net, and both take the old location. Returns each
# rebuilt name with the names of its two gates.
proc rebuild_a222oi {block db first_master second_master} {
    foreach master [list $first_master $second_master] {
        if {[$db findMaster $master] eq "NULL"} {
            error "no master $master"
        }
    }

    set rebuilt {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__a222oi_1"} continue
        set name [$inst getName]
        set location [$inst getLocation]
        set nets {}
        foreach pin {A1 A2 B1 B2 C1 C2 Y} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set first [odb::dbInst_create $block [$db findMaster $first_master] ${name}_ab]
        set second [odb::dbInst_create $block [$db findMaster $second_master] $name]
        set middle [odb::dbNet_create $block ${name}_ab_net]
        foreach pin {A1 A2 B1 B2} {
            [$first findITerm $pin] connect [dict get $nets $pin]
        }
        [output_iterm $first] connect $middle
        [$second findITerm A1] connect [dict get $nets C1]
        [$second findITerm A2] connect [dict get $nets C2]
        [$second findITerm B1] connect $middle
        [output_iterm $second] connect [dict get $nets Y]
        foreach part [list $first $second] {
            $part setLocation {*}$location
            $part setPlacementStatus PLACED
        }
        dict set rebuilt $name [list [$first getName] [$second getName]]
    }
    return $rebuilt
}
