# The flow's power estimate of a stage database at TT in func, for judging C0's
# levers before routing. Wires come from placement, or from SPEF when given. The
# activity is a workload activity file of the sign-off's form, keyed by instance
# and pin name; pins that it does not name, such as new buffers, take the activity
# that the timer propagates from their inputs.
set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM
set_thread_count $::env(THREADS)

read_liberty $libdir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach view [glob $::env(MACRO_VIEWS)/*.lib] {
    read_liberty $view
}
read_db $::env(START_DB)

set ::MODE func
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layers {M5 M6}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# workload activity
namespace eval ::so {}
set annotated 0
if {[info exists ::env(ACTIVITY)]} {
    set stream [open $::env(ACTIVITY)]
    foreach line [split [read $stream] \n] {
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}} $line -> name rate duty]} {
            set activity([string map {\\ {}} $name]) [list $rate $duty]
        }
    }
    close $stream
    # the file gives transitions per second, and -activity counts them per clk period
    set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists activity($name)]} {
            lassign $activity($name) rate duty
            set_power_activity -pins $pin -activity [expr {$rate * $period}] -duty $duty -clock clk
            incr annotated
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[info exists activity($name)] && [get_property $port direction] eq "input"} {
            lassign $activity($name) rate duty
            set_power_activity -input_ports $port -activity [expr {$rate * $period}] -duty $duty -clock clk
        }
    }
}
puts "power: [llength [get_pins -hierarchical *]] pins, $annotated with workload activity"
report_power
