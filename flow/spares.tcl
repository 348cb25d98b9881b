# ASAP7 has no two-input mux cell, so the cluster's mux is an AO22, which becomes a
# mux once a spare inverter drives its second select.
set spare_cells {
    flop SDFHx1_ASAP7_75t_R
    nand_a NAND2xp5_ASAP7_75t_R
    nand_b NAND2xp5_ASAP7_75t_R
    nor_a NOR2xp33_ASAP7_75t_R
    nor_b NOR2xp33_ASAP7_75t_R
    inv_a INVx1_ASAP7_75t_R
    inv_b INVx1_ASAP7_75t_R
    aoi AOI22xp5_ASAP7_75t_R
    oai OAI22xp5_ASAP7_75t_R
    xnor_a XNOR2xp5_ASAP7_75t_R
    xnor_b XNOR2xp5_ASAP7_75t_R
    xor XOR2xp5_ASAP7_75t_R
    mux AO22x1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
# Hold and clock-tree buffers, added after this stage, raise the instance count by
# about a sixth. Clusters are therefore counted for 2.9% of the instances here, which
# comes to about 2.5% of the final count.
set spare_share 0.029

# Every point of the free rows must lie within 15 um of a cluster. The sites aim a
# little inside that, because legalization moves each flop a little from its site.
set spare_reach 14.5

# Cluster sites lie on a square grid over the L-shaped core, with the pitch that
# gives the spare share of all instances. A site on a macro, or within 2.5 um of one,
# moves to the nearest point of free rows.
proc in_rows {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc near_macro {x y} {
    set halo [expr {round(2.5 * $::units)}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo
                    && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
                return 1
            }
        }
    }
    return 0
}

proc free_site {x y} {
    set step [expr {round(0.5 * $::units)}]
    for {set ring 0} {$ring < 100} {incr ring} {
        set reach [expr {$ring * $step}]
        for {set offset [expr {-$reach}]} {$offset <= $reach} {incr offset $step} {
            foreach {dx dy} [list $offset [expr {-$reach}] $offset $reach [expr {-$reach}] $offset $reach $offset] {
                set px [expr {$x + $dx}]
                set py [expr {$y + $dy}]
                if {[in_rows $px $py] && ![near_macro $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    error "spares: no free row near ($x, $y)"
}

# Free-row points on a grid of 2 um along every row, off the macros, as the floorplan
# check samples them.
proc free_points {} {
    set step [expr {round(2.0 * $::units)}]
    set points {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
            if {![on_macro $x $y]} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

proc nearest_site {x y sites} {
    set best 0
    set best_distance ""
    set index 0
    foreach site $sites {
        set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

# The site nearest to the farthest free-row point moves a share of the way toward it,
# to the nearest free point there, and the move stays only if it shortens the largest
# gap. Each point keeps its nearest site, so a trial looks again only at the points
# of the moved site and at those that the move brings nearer.
proc spread_sites {sites largest_count} {
    set points [free_points]
    set owners {}
    set distances {}
    foreach point $points {
        lassign [nearest_site {*}$point $sites] owner distance
        lappend owners $owner
        lappend distances $distance
    }
    set gap [tcl::mathfunc::max {*}$distances]
    set start $gap
    set aim [expr {$::spare_reach * $::units}]
    foreach share {0.5 0.3 0.2 0.1} {
        for {set move 0} {$move < 100} {incr move} {
            set farthest [lsearch -exact -real $distances $gap]
            set index [lindex $owners $farthest]
            lassign [lindex $sites $index] x y
            lassign [lindex $points $farthest] fx fy
            set target [free_site [expr {round($x + $share * ($fx - $x))}] [expr {round($y + $share * ($fy - $y))}]]
            set trial [lreplace $sites $index $index $target]
            lassign $target tx ty
            set trial_owners {}
            set trial_distances {}
            foreach point $points owner $owners distance $distances {
                lassign $point px py
                if {$owner == $index} {
                    lassign [nearest_site $px $py $trial] owner distance
                } else {
                    set to_target [expr {hypot($px - $tx, $py - $ty)}]
                    if {$to_target < $distance} {
                        set owner $index
                        set distance $to_target
                    }
                }
                lappend trial_owners $owner
                lappend trial_distances $distance
            }
            set trial_gap [tcl::mathfunc::max {*}$trial_distances]
            if {$trial_gap >= $gap} {
                break
            }
            set sites $trial
            set owners $trial_owners
            set distances $trial_distances
            set gap $trial_gap
        }
    }

    # a site of its own for each point still beyond the aim, while the share allows
    while {$gap > $aim && [llength $sites] < $largest_count} {
        set farthest [lindex $points [lsearch -exact -real $distances $gap]]
        set site [free_site {*}$farthest]
        lappend sites $site
        set index [expr {[llength $sites] - 1}]
        lassign $site tx ty
        set new_distances {}
        set new_owners {}
        foreach point $points owner $owners distance $distances {
            lassign $point px py
            set to_site [expr {hypot($px - $tx, $py - $ty)}]
            if {$to_site < $distance} {
                set owner $index
                set distance $to_site
            }
            lappend new_owners $owner
            lappend new_distances $distance
        }
        set owners $new_owners
        set distances $new_distances
        set gap [tcl::mathfunc::max {*}$distances]
    }
    puts [format "spares: %d sites, largest gap of the free rows %.1f um, %.1f um before spreading" \
        [llength $sites] [expr {$gap / $::units}] [expr {$start / $::units}]]
    return $sites
}

proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# taps, end caps and fill count as no instance
proc physical_only {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Sites of a grid of columns by rows, spread evenly over the core from edge to edge,
# without those in the notch.
proc grid_sites {columns rows} {
    global side corner margin
    set core [expr {$side - 2 * $margin}]
    set notch_edge [expr {$corner - $margin}]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$margin + ($row + 0.5) * $core / $rows}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$margin + ($column + 0.5) * $core / $columns}]
            if {$x < $notch_edge || $y < $notch_edge} {
                lappend sites $x $y
            }
        }
    }
    return $sites
}

proc insert_spares {} {
    global spare_cells spare_tie spare_share side corner margin units
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set instances 0
    foreach inst [$block getInsts] {
        if {![physical_only $inst]} {
            incr instances
        }
    }
    set per_cluster [expr {[llength $spare_cells] / 2 + 1}]
    set clusters [expr {round($spare_share * $instances / (1.0 - $spare_share) / $per_cluster)}]

    # The grid starts at the pitch that the L's area gives and loses a column or a
    # row at a time until its sites no longer outnumber the clusters. Columns go
    # first: with 11 columns by 10 rows, the sites that the FIFO stack pushed aside
    # left the east edge below the notch 15.9 um from the nearest cluster.
    set core [expr {$side - 2 * $margin}]
    set notch [expr {$side - $corner}]
    set pitch [expr {sqrt(($core * $core - $notch * $notch) / $clusters)}]
    set columns [expr {int(ceil($core / $pitch))}]
    set rows $columns
    while {[llength [grid_sites $columns $rows]] / 2 > $clusters} {
        if {$columns >= $rows} {
            incr columns -1
        } else {
            incr rows -1
        }
    }

    # Sites off the macros: a site on a macro, or within 2.5 um of one, moves to the
    # nearest free point of the rows. A site pushed off a macro can leave the rows on
    # the macro's other side bare, so sites are then moved toward the free-row point
    # farthest from any site while that shortens the largest gap.
    set sites {}
    foreach {x y} [grid_sites $columns $rows] {
        lappend sites [free_site [expr {round($x * $units)}] [expr {round($y * $units)}]]
    }
    set largest_count [expr {int(0.03 * $instances / (1.0 - 0.03) / $per_cluster)}]
    set sites [spread_sites $sites $largest_count]
    set clock [$block findNet clk]
    set scan_enable [$block findNet scan_en]
    set index 0
    foreach site $sites {
        lassign $site site_x site_y
        set prefix "spare_$index"
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "${prefix}_tie"]
        set low [odb::dbNet_create $block "${prefix}_low"]
        [$tie findITerm L] connect $low
        set members [list $tie]
        foreach {role master} $spare_cells {
            set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$role"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            lappend members $inst
        }
        # the spare flop runs on the ungated clk net and shifts with its chain
        set flop [$block findInst "${prefix}_flop"]
        [$flop findITerm CLK] connect $clock
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] disconnect
        foreach inst $members {
            $inst setLocation $site_x $site_y
            $inst setPlacementStatus PLACED
            if {$inst ne $flop} {
                $inst setDoNotTouch true
            }
        }
        incr index
    }
    global_connect
    puts "spares: $index clusters of $per_cluster cells on a grid of $columns by $rows, for $instances instances"
}
