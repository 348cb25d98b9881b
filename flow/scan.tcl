# ASAP7's scan flop SDFH has the pins of DFFHQN plus SE and SI, and only the
# inverting output QN, so every chain inverts at each stage.

# flops that stay off the chains: both reset synchronizers and the tick synchronizer
set scan_excluded {u_reset_sync.* u_ref_reset_sync.* u_timer.u_tick_sync.*}
set scan_chain_count 16
set ref_chain 15

proc scan_excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# DFFHQNxN becomes SDFHxN under the same name, so that equivalence checks still pair
# the registers. The master can't be swapped in place, because SDFH has more pins.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
            continue
        }
        set name [$inst getName]
        if {[scan_excluded $name]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        $inst rename "${name}.unscanned"
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        foreach pin {CLK D QN} {
            [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$scan_flop findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped to SDFH"
}

proc clock_net_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Root clock of a flop: its CLK net, followed back through clock gates to a port.
proc clock_root_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net $input
    }
    return ""
}

# Chains by location: the flops of each clock are ordered along a serpentine of
# 10 um bands, south to north, and cut into chains of equal length. Chains 0 to 14
# are on clk and chain 15 on ref_clk. The buffer that synthesis put on each scan_out
# port is kept, and its input moves from the tie cell to the chain's last flop.
set scan_band 10.0

proc serpentine {flops} {
    global scan_band units
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($scan_band * $units))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
}

proc connect_chain {index flops} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_in\[$index\]"]
    set source [$port getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $source
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        set source [$output getNet]
        # a register that nothing reads has no output net yet
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName].scan_out"]
            $output connect $source
        }
    }
    set output [$block findNet "scan_out\[$index\]"]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    [$buffer findITerm A] connect $source
}

proc stitch_scan_chains {} {
    global scan_chain_count ref_chain
    set block [ord::get_db_block]
    set by_clock [dict create clk {} ref_clk {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [clock_root_of $inst]
        if {![dict exists $by_clock $root]} {
            error "scan: [$inst getName] is clocked from '$root'"
        }
        dict lappend by_clock $root $inst
    }
    connect_chain $ref_chain [serpentine [dict get $by_clock ref_clk]]
    set flops [serpentine [dict get $by_clock clk]]
    set chains [expr {$scan_chain_count - 1}]
    set total [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        connect_chain $chain [lrange $flops $first $last]
    }
    puts "scan: $total flops on clk in $chains chains, [llength [dict get $by_clock ref_clk]] on ref_clk in chain $ref_chain"
}

# The next flop of a chain from a net: the SI pin that the net reaches directly or
# through buffers, delay cells and inverter pairs, which repair puts on links and on
# shared QN nets.
proc next_in_chain {net {inverted 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {!$inverted && [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master -> kind]} {
            set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind in {INV CKINV})}]]
            if {$found ne ""} {
                lappend ::link_cells $inst
                return $found
            }
        }
    }
    return ""
}

proc chain_flops {index} {
    set block [ord::get_db_block]
    set flops {}
    set inst [next_in_chain [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {$inst ne ""} {
        lappend flops $inst
        set inst [next_in_chain [[$inst findITerm QN] getNet]]
    }
    return $flops
}

# Chains after the tree: each chain keeps its flops and its ends, and its flops are
# grouped by the clock net at their pins, in the order in which the old chain first
# reached each net. A link within one leaf has almost no skew, so it needs no hold
# delay. Each new link joins QN to SI directly, and buffers and inverters of the old
# links that are left driving nothing are removed.
proc restitch_scan_chains {} {
    global scan_chain_count
    set block [ord::get_db_block]
    set ::link_cells {}
    set links 0
    set leaf_links 0
    set flop_count 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set flops [chain_flops $chain]
        if {![llength $flops]} {
            error "scan: chain $chain has no flop"
        }
        incr flop_count [llength $flops]
        set groups [dict create]
        foreach inst $flops {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set ordered [concat {*}[dict values $groups]]
        set source [[[lindex $flops 0] findITerm SI] getNet]
        foreach inst $ordered {
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
        }
        set output [$block findNet "scan_out\[$chain\]"]
        foreach iterm [$output getITerms] {
            if {[$iterm isOutputSignal]} {
                [[$iterm getInst] findITerm A] connect $source
            }
        }
        incr links [expr {[llength $ordered] - 1}]
        incr leaf_links [expr {[llength $ordered] - [dict size $groups]}]
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {$flop_count != $scan_flops} {
        error "scan: $flop_count of $scan_flops scan flops found on the chains"
    }
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [lsort -unique $::link_cells] {
            if {[$inst isDoNotTouch]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                set ::link_cells [lsearch -all -inline -not -exact $::link_cells $inst]
                incr removed
                set found 1
            }
        }
    }
    puts "scan: chains ordered by clock net, $leaf_links of $links links within one net, $removed link cells removed"
}
