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
report_scenes "epoch before"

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
    puts "epoch: took [$best getName] ($master) for $purpose, $distance um from its point"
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

# points that the compare joins
# Bits 150 to 143 of remap_q hold the selected entry's epoch.
set hit [register u_remap.hit_q*]
set hit_input [[$hit findITerm D] getNet]
for {set bit 0} {$bit < 8} {incr bit} {
    set entry($bit) [register u_remap.remap_q\[[expr {143 + $bit}]\]*]
    set epoch($bit) [register u_config.epoch\[$bit\]*]
}

global_route -start_incremental

# epoch compare
# An XNOR of an entry bit with the inverted EPOCH bit is 1 where the two differ. A
# NOR of each pair, a NAND of each two pairs and a NOR of the halves give 1 when all
# eight bits are equal.
for {set bit 0} {$bit < 8} {incr bit} {
    set gate [take_spare xnor_a "epoch bit $bit" [middle [list $entry($bit) $epoch($bit)]]]
    attach $gate A [[$entry($bit) findITerm D] getNet]
    attach $gate B [[$epoch($bit) findITerm QN] getNet]
    set differ($bit) $gate
    set differ_net($bit) [new_net epoch_differ_$bit]
    attach $gate Y $differ_net($bit)
}
for {set pair 0} {$pair < 4} {incr pair} {
    set low [expr {2 * $pair}]
    set high [expr {$low + 1}]
    set gate [take_spare nor_a "epoch bits $high:$low" [middle [list $differ($low) $differ($high)]]]
    attach $gate A $differ_net($low)
    attach $gate B $differ_net($high)
    set pair_gate($pair) $gate
    set pair_net($pair) [new_net epoch_pair_equal_$pair]
    attach $gate Y $pair_net($pair)
}
for {set half 0} {$half < 2} {incr half} {
    set low [expr {2 * $half}]
    set high [expr {$low + 1}]
    set gate [take_spare nand_a "epoch half $half" [middle [list $pair_gate($low) $pair_gate($high)]]]
    attach $gate A $pair_net($low)
    attach $gate B $pair_net($high)
    set half_gate($half) $gate
    set half_net($half) [new_net epoch_half_differ_$half]
    attach $gate Y $half_net($half)
}
set equal_gate [take_spare nor_a "epoch equal" [middle [list $half_gate(0) $half_gate(1)]]]
attach $equal_gate A $half_net(0)
attach $equal_gate B $half_net(1)
set equal_net [new_net epoch_equal]
attach $equal_gate Y $equal_net

# hit qualification
# The AO22 serves as an AND2, with its B inputs left on the tie net.
set and_gate [take_spare mux "qualified hit" [middle [list $equal_gate $hit]]]
attach $and_gate A1 $hit_input
attach $and_gate A2 $equal_net
set qualified_net [new_net epoch_hit]
attach $and_gate Y $qualified_net
attach $hit D $qualified_net

foreach inst $held {
    $inst setDoNotTouch true
}
set list [open $build/9_epoch_spares.txt w]
foreach row $taken {
    puts $list [join $row "\t"]
}
close $list
puts "epoch: [llength $taken] spare cells taken"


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
global_route -end_incremental -congestion_report_file $reports/9_epoch_congestion.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/9_epoch_drc.rpt -verbose 1
check_antennas -report_file $reports/9_epoch_antenna.rpt

# The record of this change's nets: 'pins' for a net that loses or gains a pin,
# 'router' for another net whose wire the router changed.
set pins [lsort -unique [lmap net $touched {$net getName}]]
set list [open $build/9_epoch_nets.txt w]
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
puts "epoch: [llength $pins] nets lose or gain a pin, the router changed $others more"
save_stage 9_epoch

# timing on extracted parasitics
# The timer sees the extracted wires only once their SPEF is read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_epoch.spef
read_spef $build/9_epoch.spef
report_scenes epoch
set changed [list [sta::db_to_sta_pin [$hit findITerm D]]]
foreach row $taken {
    lappend changed [sta::db_to_sta_pin [[$block findInst [lindex $row 0]] findITerm Y]]
}
foreach mode $timing_modes {
    set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -through $changed \
        -scenes ${mode}_slow] {get_property $path slack}]]
    set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -through $changed \
        -scenes ${mode}_fast] {get_property $path slack}]]
    puts [format "epoch: %s through the new gates, setup %.1f ps at SS, hold %.1f ps at FF" $mode $setup $hold]
}
report_checks -path_delay max -through $changed -scenes func_slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout slew cap} > $reports/9_epoch_setup.txt
report_checks -path_delay min -through $changed -scenes func_fast -group_path_count 10 -endpoint_path_count 1 \
    > $reports/9_epoch_hold.txt
