set timing_corners {slow fast}
source flow/setup.tcl
read_design
set ::clock_tree_built 1
read_constraints
read_spef [file rootname $::env(START_DB)].spef
source $::env(CHANGES)

# Setup at SS and hold at FF through each allocator cell that the fix rewires and
# through the net that each pin joins, and the nearest free spare of each kind, in
# case a pin change alone can't carry the fix.
set block [ord::get_db_block]
proc worst {delay scene pins} {
    set paths [find_timing_paths -path_delay $delay -through $pins -scenes $scene]
    if {![llength $paths]} {
        return "unconstrained"
    }
    return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

proc nearest_spare {inst role} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach spare [[ord::get_db_block] getInsts] {
        if {![string match "spare_*_$role" [$spare getName]]} {
            continue
        }
        set spare_box [$spare getBBox]
        set distance [expr {hypot(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x, ([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return [format %.1f [expr {$best / $::units}]]
}

foreach {name pin tree spec reason} $allocator_changes {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "room: $name is not in the $allocator_layout netlist"
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [sta::db_to_sta_pin $iterm]
        }
    }
    set old [[$inst findITerm $pin] getNet]
    set loads [llength [$old getITerms]]
    puts [format "room: %s %s/%s (%s, %s), output setup %s ps at SS, hold %s ps at FF, leaves %s (%d pins), nearest spares nand %s um, inv %s um" \
        $allocator_layout $name $pin [[$inst getMaster] getName] $tree \
        [worst max func_slow $outputs] [worst min func_fast $outputs] [$old getName] $loads \
        [nearest_spare $inst nand_a] [nearest_spare $inst inv_a]]
}
