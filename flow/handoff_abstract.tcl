set_thread_count $::env(THREADS)
source $::env(SETTINGS)
read_db $::env(LAYOUT_DIR)/$::env(TOP).odb

# pins
set pins_only $::env(PINS_LEF)
write_abstract_lef -bloat_occupied_layers $pins_only

# obstructions
# The abstract closes every layer that holds a shape anywhere over the die, and the
# notch's blockages would close it too. The OBS is written anew: the L on every
# routing layer up to the flow's top one, and nothing over the notch, where the
# transport engine's retransmit buffer sits and where the rep_ and ack_ pins are
# reached from. M8 and up stay open for the chip's straps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set notch_edge [expr {round($corner * $units)}]
set die [$block getDieArea]
set footprint [list [list [$die xMin] [$die yMin] [$die xMax] $notch_edge] \
    [list [$die xMin] $notch_edge $notch_edge [$die yMax]]]
set obstructions {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
        continue
    }
    lappend obstructions "    LAYER [$layer getName] ;"
    foreach box $footprint {
        set edges [lmap value $box {expr {$value / double($units)}}]
        lappend obstructions [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$edges]
    }
}

set source [open $pins_only]
set lines [split [read $source] \n]
close $source
set obs_start [lsearch -exact $lines "  OBS"]
if {$obs_start < 0} {
    error "$pins_only has no OBS section"
}
set abstract $::env(HANDOFF_LEF)
set target [open $abstract w]
puts $target [join [lrange $lines 0 $obs_start] \n]
puts $target [join $obstructions \n]
puts $target "  END\nEND $::env(TOP)\nEND LIBRARY"
close $target
puts "abstract: $abstract, obstructions on [llength [lsearch -all $obstructions *LAYER*]] layers"
