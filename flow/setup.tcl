set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM
set macros $::env(MACROS)
set build $::env(FLOW_DIR)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)
source $::env(SETTINGS)

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# libraries, macros last
# The stages from the clock tree on set timing_corners to {slow fast} and time four
# scenes, func and shift at SS and at FF, so that one session repairs setup at SS and
# hold and removal at FF in both modes. The macros have a single view, which every
# scene reads.
set corner_process {slow SS fast FF}
set library_corners [expr {[info exists ::timing_corners] ? $::timing_corners : {slow}}]
set corner_libraries [dict create]
foreach library_corner $library_corners {
    set process [dict get $corner_process $library_corner]
    set files [list $libdir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib]
    foreach vt {LVT RVT SLVT} {
        lappend files $libdir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
            $libdir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
            $libdir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
            $libdir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    }
    foreach file $files {
        read_liberty $file
    }
    dict set corner_libraries $library_corner $files
}
foreach macro $macros {
    read_liberty $libdir/$macro.lib
}
set timing_modes [expr {[llength $library_corners] > 1 ? {func shift} : {func}}]

proc read_design {} {
    global platform macros
    if {[info exists ::env(START_DB)]} {
        read_db $::env(START_DB)
        set ::units [[ord::get_db_block] getDbUnitsPerMicron]
        return
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

proc read_constraints {} {
    global platform libdir macros timing_modes library_corners corner_libraries
    if {[llength $timing_modes] == 1} {
        set ::MODE func
        read_sdc $::env(SDC)
    } else {
        foreach mode $timing_modes {
            set ::MODE $mode
            read_sdc -mode $mode $::env(SDC)
        }
    }
    source $platform/setRC.tcl
    # clock wires run on M5 and M6
    set_wire_rc -clock -layers {M5 M6}
    if {[llength $timing_modes] == 1} {
        return
    }
    set macro_libraries [lmap macro $macros {file join $libdir $macro.lib}]
    foreach mode $timing_modes {
        set_mode $mode
        if {[info exists ::clock_tree_built]} {
            set_propagated_clock [all_clocks]
        }
        if {![info exists ::scenes_defined]} {
            foreach library_corner $library_corners {
                define_scene ${mode}_$library_corner -mode $mode \
                    -liberty [concat [dict get $corner_libraries $library_corner] $macro_libraries]
            }
        }
    }
    set ::scenes_defined 1
    set_mode func
}

# Worst slack and TNS of setup and hold in each scene, one line per scene. Returns the
# worst setup and the worst hold slack over all scenes.
proc report_scenes {stage} {
    global timing_modes library_corners reports
    set worst_of [dict create max "" min ""]
    foreach mode $timing_modes {
        foreach library_corner $library_corners {
            set scene ${mode}_$library_corner
            set line "$stage: scene $scene"
            foreach delay {max min} {
                set file $reports/scene.txt
                report_checks -path_delay $delay -scenes $scene -format end -group_path_count 100000 \
                    -endpoint_path_count 1 > $file
                set worst ""
                set total 0.0
                set stream [open $file]
                foreach row [split [read $stream] \n] {
                    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $row -> slack]} {
                        if {$worst eq "" || $slack < $worst} {
                            set worst $slack
                        }
                        if {$slack < 0} {
                            set total [expr {$total + $slack}]
                        }
                    }
                }
                close $stream
                file delete $file
                if {$worst ne "" && ([dict get $worst_of $delay] eq "" || $worst < [dict get $worst_of $delay])} {
                    dict set worst_of $delay $worst
                }
                set kind [expr {$delay eq "max" ? "setup" : "hold"}]
                append line [format " %s wns %s tns %.1f" $kind [expr {$worst eq "" || $worst > 0 ? 0 : $worst}] $total]
                append line " worst $worst"
            }
            puts $line
        }
    }
    return [list [dict get $worst_of max] [dict get $worst_of min]]
}

# Hold and removal repair in every scene, with the delay cells free for that step alone,
# so that no other repair takes them for a buffer.
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
}

# Repair of slew, load and fanout, the test controls' nets included. Each mode holds
# scan_en and test_mode constant, and a constant net shows the repair no slew, which
# had left 40 SE pins at 422 ps against 320 at SS. Their case analysis is lifted for
# the repair, and the constraints are read again after it.
proc repair_design_with_controls {} {
    foreach mode $::timing_modes {
        if {[llength $::timing_modes] > 1} {
            set_mode $mode
        }
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    repair_design
    read_constraints
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# cells that no step may choose
set dont_use [concat $::env(DONT_USE) DFFHQx4* DFFLQx4* SDF*]
