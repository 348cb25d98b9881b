# The allocator fix of stepping B1 as a change of wiring alone, on a routed
# database: every pin of $allocator_changes leaves the head_live or second_live
# tree for the net named in its row. The layout's script sets the table, the
# stage name and the record prefix, then sources this file.
set timing_corners {slow fast}
source flow/setup.tcl
read_design
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set block [ord::get_db_block]

# timing before the change, on the start database's own parasitics
read_spef [file rootname $::env(START_DB)].spef
report_scenes "$stage_label before"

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
    if {[$inst findITerm QN] eq "NULL" || [$inst findITerm Q] ne "NULL"} {
        error "respin: [$inst getName] has no lone QN output"
    }
    return $inst
}

# the nets that a register's output reaches through inverters and buffers
proc output_tree {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(INV|BUF|HB)} [[$cell getMaster] getName]]} {
                continue
            }
            set output [[$cell findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $nets} {
                lappend nets $output
            }
        }
    }
    return $nets
}

# a register's name as a pattern that matches its brackets literally
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc source_net {inst spec} {
    lassign $spec kind name
    switch $kind {
        pin {
            set net [[$inst findITerm $name] getNet]
        }
        qn {
            set net [[[register [escaped $name]*] findITerm QN] getNet]
        }
        inverse {
            set net NULL
            foreach iterm [[[[register [escaped $name]*] findITerm QN] getNet] getITerms] {
                set cell [$iterm getInst]
                if {[$iterm isInputSignal] && [string match INV* [[$cell getMaster] getName]]} {
                    set net [[$cell findITerm Y] getNet]
                    break
                }
            }
        }
        default {
            error "respin: unknown source $spec"
        }
    }
    if {$net eq "NULL"} {
        error "respin: [$inst getName] finds no net for $spec"
    }
    return $net
}

# every row is checked and its new net found before any pin moves
set trees [dict create]
foreach name {head_live second_live} {
    dict set trees $name [output_tree [register u_replica_table.$name*]]
}
set moves {}
foreach {name pin tree spec reason} $allocator_changes {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "respin: $name/$pin is not in the $allocator_layout netlist"
    }
    set old [[$inst findITerm $pin] getNet]
    if {$old ni [dict get $trees $tree]} {
        error "respin: $name/$pin is on [$old getName], outside the $tree tree"
    }
    lappend moves [list $inst $pin $old [source_net $inst $spec] $reason]
}

# Each routed net's wire, summed up before the change, so that the nets whose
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

global_route -start_incremental

set touched {}
foreach move $moves {
    lassign $move inst pin old new reason
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $new
    lappend touched $old $new
    puts "$stage_label: [$inst getName]/$pin from [$old getName] to [$new getName], $reason"
}
puts "$stage_label: [llength $moves] pins moved, no spare cell taken"

# no spare is taken; the empty list keeps the spare count's input uniform
close [open $build/${stage}_spares.txt w]

foreach net [lsort -unique $touched] {
    set route [$net getWire]
    if {$route ne "NULL"} {
        odb::dbWire_destroy $route
    }
}
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/${stage}_drc.rpt -verbose 1
check_antennas -report_file $reports/${stage}_antenna.rpt
check_placement -verbose

# The record of this change's nets: 'pins' for a net that loses or gains a pin,
# 'router' for another net whose wire the router changed.
set pins [lsort -unique [lmap net $touched {$net getName}]]
set list [open $build/${stage}_nets.txt w]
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
puts "$stage_label: [llength $pins] nets lose or gain a pin, the router changed $others more"

# final views, written before extraction, which drops the router's patches
save_stage $stage
set final $::env(FINAL_DIR)
file mkdir $final
write_db $final/$::env(TOP).odb
write_def $final/$::env(TOP).def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $final/$::env(TOP).v

# timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$::env(TOP).spef
read_spef $final/$::env(TOP).spef
report_design_area
report_scenes $stage_label
set changed {}
foreach move $moves {
    set inst [lindex $move 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend changed [sta::db_to_sta_pin $iterm]
        }
    }
}
set changed [lsort -unique $changed]
foreach mode $timing_modes {
    set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -through $changed \
        -scenes ${mode}_slow] {get_property $path slack}]]
    set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -through $changed \
        -scenes ${mode}_fast] {get_property $path slack}]]
    puts [format "%s: %s through the changed cells, setup %.1f ps at SS, hold %.1f ps at FF" $stage_label $mode $setup $hold]
}
report_checks -path_delay max -through $changed -scenes func_slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout slew cap} > $reports/${stage}_setup.txt
report_checks -path_delay min -through $changed -scenes func_fast -group_path_count 10 -endpoint_path_count 1 \
    > $reports/${stage}_hold.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew cap} \
    -format full_clock_expanded > $reports/${stage}_setup_all.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $reports/${stage}_hold_all.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
