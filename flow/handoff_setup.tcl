set libdir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# libraries of one corner (SS, TT or FF), macros last
# The macros have a typical view only, which every corner reads.
set process [string toupper $::env(CORNER)]
read_liberty $libdir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
foreach macro $::env(MACROS) {
    read_liberty $libdir/$macro.lib
}

# final layout and its parasitics
# The kit has one set of extraction rules, so the one SPEF serves every corner.
read_db $::env(LAYOUT_DIR)/$::env(TOP).odb
read_spef $::env(LAYOUT_DIR)/$::env(TOP).spef

# Setup and hold slack at every port, the worst path of each group and the setup
# TNS, in ps, one figure a line, so that two sets of constraints can be compared.
proc write_slack_figures {file} {
    set figures [dict create]
    foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
        foreach delay {max min} {
            dict set figures "port $port $delay" [get_property [get_ports $port] slack_$delay]
        }
    }
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay] {
            dict set figures "worst [get_full_name [get_property $path endpoint]] $delay" [get_property $path slack]
        }
    }
    dict set figures "tns max" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set stream [open $file w]
    dict for {key value} $figures {
        puts $stream "$key\t$value"
    }
    close $stream
    return $figures
}
