# floorplan
# S comes from 53% utilization of the L-shaped core by the synthesized cells and the
# macros, and is a multiple of 1.35 um so that S and 0.6S fall on the row and site grids.
# The grade's synthesis gives 53.4% at A0's S, so the grade keeps A0's outline, notch
# and pin edges, and drops into the same place in the chip.
set side 198.45
set corner [expr {0.6 * $side}]
set margin 1.08
set channel 14.04

# placement
set place_density 0.60

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# clock tree, in ps
# The macro clock buffers join the nets one level above the leaves after the tree is
# built. In the grade's first pass one such net ran 42 um from its driver to five
# leaves and two macro buffers and reached 70 ps at SS, so the tree is built with at
# most 30 um between its cells, and each driver of a macro buffer's input net takes
# the macro buffer's master. On the layout of the rotating backlog search a 40 ps aim
# with BUFx4 in the list left the latest gated banks at 410 ps of insertion (a BUFx4
# feeding three macro buffers had also reached 77.7 ps), and BUFx8 and BUFx12f alone
# with a 45 ps aim gave 351 to 395 ps and 54.3 ps, the best of four trials.
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_slew 45
set clock_buffer_distance 30
set clock_macro_buffer BUFx12f_ASAP7_75t_R
set clock_macro_feed_buffer BUFx12f_ASAP7_75t_R

# ports
set port_buffer BUFx2_ASAP7_75t_R

# repair, in ps
set setup_margin 10
set hold_margin 10

# The sign-off read one hold endpoint 3.4 ps worse than the routed layout's own
# extraction, so the ECO stage repairs hold below 5 ps, not only below 0.
set eco_hold_floor 5

# Hold repair may use the kit's delay cells, which the dont-use list bars with the
# other xp drives. One delay cell gives a hold path what takes two to four BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# A delay cell at a macro's address pins can drive both macros of a way, 40 um apart,
# which gave 0.41 ns of slew at SS in the grade's first pass, so slew is repaired again
# after hold, and once more on the extracted wires of the routed layout.
set repair_slew_after_hold 1
set repair_slew_in_eco 1

# global routing
set layer_adjustment 0.25
set least_routed_slack -20

# fill
# Each Vt has its own filler and decap cells, which must match the implant of the
# cells beside them.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

