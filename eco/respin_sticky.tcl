set timing_corners {slow fast}
source flow/setup.tcl
source flow/spares.tcl
read_design
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set block [ord::get_db_block]

# timing before the change, on the start database's own parasitics
read_spef [file rootname $::env(START_DB)].spef
report_scenes "sticky before"

# Repair may name a tie cell after the register that it serves, so only sequential
# cells count.
proc register {pattern} {
    set insts {}
    foreach cell [get_cells $pattern] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isSequential]} {
            lappend insts $inst
        }
    }
    if {[llength $insts] != 1} {
        error "respin: [llength $insts] registers match $pattern"
    }
    set inst [lindex $insts 0]
    # the gate plan counts on the inverted output, the only one that SDFH has
    if {[$inst findITerm QN] eq "NULL" || [$inst findITerm Q] ne "NULL"} {
        error "respin: [$inst getName] has no lone QN output"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc middle {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# free spares by master
# A spare is free while every input sits on its own cluster's tie net and its
# output drives nothing. The flop's output is on a scan chain, so only its D counts.
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster] || [[$inst getMaster] getName] eq $spare_tie} {
        continue
    }
    set tie [[[$block findInst ${cluster}_tie] findITerm L] getNet]
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && $net ne $tie} {
            set free 0
        }
        if {[$iterm isOutputSignal] && $pin ne "QN" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}

set taken {}
set held {}
proc take_spare {role purpose point} {
    global spares spare_cells taken held units
    set master [dict get $spare_cells $role]
    lassign $point x y
    set best ""
    foreach inst [dict get $spares $master] {
        lassign [centre $inst] inst_x inst_y
        set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "respin: no free $master left for $purpose"
    }
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
    if {[$best isDoNotTouch]} {
        $best setDoNotTouch false
        lappend held $best
    }
    set distance [format %.1f [expr {$best_distance / $units}]]
    lappend taken [list [$best getName] $master $purpose $distance]
    puts "sticky: took [$best getName] ($master) for $purpose, $distance um from its point"
    return $best
}

# Every net that loses or gains a pin is routed again, the tie nets included.
set touched {}
proc attach {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "respin: net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

# STATUS points
set event [register u_config.event_pulses\[5\]*]
set packet [register u_config.packet\[2\]*]
set status_select [$block findNet u_config.status_select]
set status_write [$block findNet u_config.status_write]
set read_data [$block findNet u_config.read_data\[2\]]
foreach net [list $status_select $status_write $read_data] {
    if {$net eq "NULL"} {
        error "respin: a kept net of the configuration block is missing"
    }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "respin: [$net getName] has no driver"
}

# configuration reset
# The block's reset leaves the synchronizer as a mux of the release stage and, in
# test mode, the reset pin. Its tree is followed from the release flop's QN, through
# cells whose other inputs come from test_mode or rst_n up to the mux, and through
# buffers and inverters after it. QN has the polarity of reset itself.
proc from_ports {net ports} {
    for {set depth 0} {$depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in $ports}]
        }
        set inst [driver $net]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc inverts {inst from to} {
    set edges {}
    foreach arc_set [[get_lib_cells -of_objects [sta::db_to_sta_inst $inst]] timing_arc_sets] {
        if {[[$arc_set from] bus_name] eq $from && [[$arc_set to] bus_name] eq $to} {
            foreach arc [$arc_set timing_arcs] {
                lappend edges [$arc from_edge_name][$arc to_edge_name]
            }
        }
    }
    set edges [lsort -unique $edges]
    if {$edges eq {fallfall riserise}} {
        return 0
    }
    if {$edges eq {fallrise risefall}} {
        return 1
    }
    return ""
}

proc reset_nets {} {
    set release [register u_reset_sync.release_stages\[1\]*]
    set pending [list [list [[$release findITerm QN] getNet] 0 0]]
    set found {}
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lassign $current net inverted merged
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        if {$merged && !$inverted} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
                continue
            }
            set inputs {}
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && $pin ne $iterm} {
                    lappend inputs [$pin getNet]
                }
                if {[$pin isOutputSignal]} {
                    set output $pin
                }
            }
            if {$output eq "" || [$output getNet] eq "NULL" || ($merged && [llength $inputs])} {
                continue
            }
            set joins_reset 0
            set static 1
            foreach input $inputs {
                if {[from_ports $input rst_n]} {
                    set joins_reset 1
                } elseif {![from_ports $input test_mode]} {
                    set static 0
                }
            }
            set flip [inverts $inst [[$iterm getMTerm] getName] [[$output getMTerm] getName]]
            if {!$static || $flip eq ""} {
                continue
            }
            lappend pending [list [$output getNet] [expr {$inverted ^ $flip}] [expr {$merged || $joins_reset}]]
        }
    }
    return $found
}

proc nearest_net {nets point} {
    lassign $point x y
    set best ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] inst_x inst_y
            set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

set reset_candidates [reset_nets]
if {![llength $reset_candidates]} {
    error "respin: no active-high reset net after the reset synchronizer"
}

global_route -start_incremental

# sticky flop and its next state
# D = (pulse | sticky & ~clear) & ~reset, as an AOI22 of the inverted pulse and
# x_n = ~(sticky & ~clear), with both B inputs on the reset.
set status_point [middle [list [driver $status_write] [driver $read_data]]]
set flop [take_spare flop "sticky bit" $status_point]
set sticky_net [[$flop findITerm QN] getNet]

set sticky_gate [take_spare inv_a "sticky value" [centre $flop]]
attach $sticky_gate A $sticky_net
set sticky_value [new_net residue_sticky]
attach $sticky_gate Y $sticky_value

set data_gate [take_spare inv_a "write data bit 2" [centre $packet]]
attach $data_gate A [[$packet findITerm QN] getNet]
set data_net [new_net residue_write_data_2]
attach $data_gate Y $data_net

set clear_gate [take_spare nand_a "clearing write" [middle [list [driver $status_write] $flop]]]
attach $clear_gate A $status_write
attach $clear_gate B $data_net
set clear_net [new_net residue_clear_n]
attach $clear_gate Y $clear_net

set hold_gate [take_spare nand_a "held value" [middle [list $sticky_gate $clear_gate]]]
attach $hold_gate A $sticky_value
attach $hold_gate B $clear_net
set hold_net [new_net residue_hold_n]
attach $hold_gate Y $hold_net

# The pulse register stands far from STATUS. An inverter beside it drives the long
# wire and a second one at the AOI22 restores the polarity, so that the register's
# own loads see only a short stub.
set pulse_gate [take_spare inv_a "residue pulse" [centre $event]]
attach $pulse_gate A [[$event findITerm QN] getNet]
set pulse_net [new_net residue_pulse]
attach $pulse_gate Y $pulse_net

set next_gate [take_spare aoi "next state" [middle [list $hold_gate $flop]]]
set reset_net [nearest_net $reset_candidates [centre $next_gate]]
puts "sticky: reset taken from [$reset_net getName]"

set pulse_inverse_gate [take_spare inv_a "inverted residue pulse" [centre $next_gate]]
attach $pulse_inverse_gate A $pulse_net
set pulse_inverse_net [new_net residue_pulse_n]
attach $pulse_inverse_gate Y $pulse_inverse_net

attach $next_gate A1 $pulse_inverse_net
attach $next_gate A2 $hold_net
attach $next_gate B1 $reset_net
attach $next_gate B2 $reset_net
set next_net [new_net residue_next]
attach $next_gate Y $next_net
attach $flop D $next_net

# STATUS read data bit 2
# The AO22 ORs the sticky bit, under the read select, into the old bit, and takes
# over every load of it. The old bit is late, so the AO22 stands among the loads
# and only short wires follow it. The read select also feeds the read mux ahead of
# the old bit, so it reaches the AO22 through an inverter at its driver and a
# second one at the AO22, which keep the long wire off it.
set read_loads {}
foreach iterm [$read_data getITerms] {
    if {[$iterm isInputSignal]} {
        lappend read_loads $iterm
    }
}
set read_gate [take_spare mux "read data bit 2" [middle [lmap iterm $read_loads {$iterm getInst}]]]

set select_gate [take_spare inv_a "read select" [centre [driver $status_select]]]
attach $select_gate A $status_select
set select_inverse_net [new_net residue_select_n]
attach $select_gate Y $select_inverse_net

set select_restore_gate [take_spare inv_a "read select at the AO22" [centre $read_gate]]
attach $select_restore_gate A $select_inverse_net
set select_net [new_net residue_select]
attach $select_restore_gate Y $select_net

set read_net [new_net residue_read_data_2]
foreach iterm $read_loads {
    attach [$iterm getInst] [[$iterm getMTerm] getName] $read_net
}
attach $read_gate A1 $read_data
attach $read_gate A2 $read_data
attach $read_gate B1 $select_net
attach $read_gate B2 $sticky_value
attach $read_gate Y $read_net

foreach inst $held {
    $inst setDoNotTouch true
}
set list [open $build/10_sticky_spares.txt w]
foreach row $taken {
    puts $list [join $row "\t"]
}
close $list
puts "sticky: [llength $taken] spare cells taken"


# Each routed net's wire, summed up before the routing, so that the nets whose
# wires the router changes beyond the touched ones can be recorded after it.
proc wire_summary {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set box [$wire getBBox]
    return [list [$wire length] [$wire count] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach net [$block getNets] {
    set before([$net getName]) [wire_summary $net]
}

# routing of the touched nets
foreach net [lsort -unique $touched] {
    set route [$net getWire]
    if {$route ne "NULL"} {
        odb::dbWire_destroy $route
    }
}
global_route -end_incremental -congestion_report_file $reports/10_sticky_congestion.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/10_sticky_drc.rpt -verbose 1
check_antennas -report_file $reports/10_sticky_antenna.rpt
check_placement -verbose

# B0 final views
# They are written before extraction, which drops the router's patches.

# The record of this change's nets: 'pins' for a net that loses or gains a pin,
# 'router' for another net whose wire the router changed.
set pins [lsort -unique [lmap net $touched {$net getName}]]
set list [open $build/10_sticky_nets.txt w]
foreach name $pins {
    puts $list "$name\tpins"
}
set others 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[lsearch -sorted $pins $name] >= 0} {
        continue
    }
    if {![info exists before($name)] || $before($name) ne [wire_summary $net]} {
        puts $list "$name\trouter"
        incr others
    }
}
close $list
puts "sticky: [llength $pins] nets lose or gain a pin, the router changed $others more"
save_stage 10_sticky
set final $::env(FINAL_DIR)
file mkdir $final
write_db $final/$::env(TOP).odb
write_def $final/$::env(TOP).def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $final/$::env(TOP).v

# timing on extracted parasitics
# The timer sees the extracted wires only once their SPEF is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$::env(TOP).spef
read_spef $final/$::env(TOP).spef
report_design_area
report_scenes sticky
set changed [list [sta::db_to_sta_pin [$flop findITerm D]]]
foreach row $taken {
    set inst [$block findInst [lindex $row 0]]
    if {$inst ne $flop} {
        lappend changed [sta::db_to_sta_pin [$inst findITerm Y]]
    }
}
foreach mode $timing_modes {
    set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -through $changed \
        -scenes ${mode}_slow] {get_property $path slack}]]
    set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -through $changed \
        -scenes ${mode}_fast] {get_property $path slack}]]
    puts [format "sticky: %s through the new gates, setup %.1f ps at SS, hold %.1f ps at FF" $mode $setup $hold]
}
report_checks -path_delay max -through $changed -scenes func_slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout slew cap} > $reports/10_sticky_setup.txt
report_checks -path_delay min -through $changed -scenes func_fast -group_path_count 10 -endpoint_path_count 1 \
    > $reports/10_sticky_hold.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew cap} \
    -format full_clock_expanded > $reports/10_sticky_setup_all.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $reports/10_sticky_hold_all.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_sticky_limits.txt
