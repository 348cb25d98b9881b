set timing_corners {slow fast}
source flow/setup.tcl
source flow/scan.tcl
read_design
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# a buffer at every input port
# Repair had taken the buffer off some input ports, and sign-off wants one at each
# port that switches. A port whose net reaches any cell other than a buffer gets one,
# and every port buffer is then held by dont_touch.
set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {clk ref_clk}} {
        continue
    }
    set bare 0
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets $name] -buffer_name port_buffer -net_name port_buffer
    }
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
            lappend port_buffers $cell
        }
    }
}
set_dont_touch $port_buffers
detailed_placement
puts "clock: [llength $port_buffers] input port buffers held"

# macro clock pins off the tree
# The tree builder would put the 19 macros on a tree of their own, balanced apart
# from the registers, so their clock pins are taken off the net until the register
# tree stands.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            lappend macro_clock_pins $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}

# register tree
# Clock wires are estimated on M5 and M6 (read_constraints). The RTL's clock gates
# stay in place and their registers form the lower levels of the tree.
set tree_options {}
if {[info exists clock_buffer_distance]} {
    lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_slew $clock_max_slew {*}$tree_options

# ungated leaves
# A leaf is a net from a tree buffer that reaches register clock pins directly and
# goes back to the clk port through buffers alone.
proc ungated_clk_net {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [ungated_clk_net $net]} {
        lappend leaves $net $driver
    }
}

# macros beside the leaves
# Each macro clock pin gets a buffer of its own beside it, fed from the input net of
# a nearby leaf buffer, so that the macro is clocked with that leaf's registers.
# Macro pins hung on a leaf net itself had slowed it by 170 ps. Each macro buffer
# already on an input net counts as 20 um of extra distance, because the eight FIFO
# buffers on one net had given it 77 ps of slew at SS.
set crowding [dbu 20.0]
set fed {}
set db [ord::get_db]
set macro_clock_buffer [$db findMaster $clock_macro_buffer]
set buffer_width [$macro_clock_buffer getWidth]
foreach {iterm original} $macro_clock_pins {
    if {$original ne "clk"} {
        error "macro [[$iterm getInst] getName] is clocked by $original, not by clk"
    }
    set macro [$iterm getInst]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach {net driver} $leaves {
        lassign [$driver getLocation] dx dy
        set input [[[$driver findITerm A] getNet] getName]
        set load [expr {[dict exists $fed $input] ? [dict get $fed $input] : 0}]
        set distance [expr {abs($dx - $x) + abs($dy - $y) + $load * $crowding}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    dict incr fed [[[$best findITerm A] getNet] getName]
    set name "[$macro getName]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block $macro_clock_buffer "clkbuf_macro_$name"]
    set macro_net [odb::dbNet_create $block "clk_macro_$name"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $macro_net
    $iterm connect $macro_net

    # outside the pin edge, 1 um clear of the macro
    set box [$macro getBBox]
    set gap [dbu 1.0]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $gap - $buffer_width}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }

    # A layout whose leaves lie far from the macros may set clock_macro_buffer_reach,
    # the share of the way from the leaf buffer to the macro pin at which the macro's
    # buffer is placed, so that the buffer and not the leaf's input net drives the
    # long wire.
    if {[info exists clock_macro_buffer_reach]} {
        lassign [$best getLocation] bx by
        set x [expr {round($bx + $clock_macro_buffer_reach * ($x - $bx))}]
        set y [expr {round($by + $clock_macro_buffer_reach * ($y - $by))}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
# drivers of the macro buffers' input nets
# The tree builder sized these drivers before the macro buffers joined their nets. A
# layout whose tree buffers are small may set clock_macro_feed_buffer, the master that
# each such driver then takes.
if {[info exists clock_macro_feed_buffer]} {
    set feed_master [$db findMaster $clock_macro_feed_buffer]
    set resized 0
    foreach input [dict keys $fed] {
        foreach iterm [[$block findNet $input] getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]
                    && [[$driver getMaster] getName] ne $clock_macro_feed_buffer} {
                $driver swapMaster $feed_master
                incr resized
            }
        }
    }
    puts "clock: $resized drivers of macro buffer inputs resized to $clock_macro_feed_buffer"
}

global_connect
detailed_placement
puts "clock: [expr {[llength $macro_clock_pins] / 2}] macro clock pins on buffers from [dict size $fed] leaf inputs"

restitch_scan_chains
global_connect

# constraints again, now against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew > $reports/5_cts_skew.txt
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/5_cts_hold_before.txt

# setup at SS, then hold and removal at FF in both modes, with a margin
report_scenes "cts before repair"
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
if {[info exists repair_slew_after_hold] && $repair_slew_after_hold} {
    repair_design_with_controls
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew cap} \
    -format full_clock_expanded > $reports/5_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew cap} \
    -format full_clock_expanded > $reports/5_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_limits.txt
report_scenes cts

save_stage 5_cts
