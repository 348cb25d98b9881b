# floorplan
# S comes from 53% utilization of the L-shaped core by the synthesized cells and the
# macros, and is a multiple of 1.35 um so that S and 0.6S fall on the row and site grids.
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
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_slew 45
set clock_macro_buffer BUFx12f_ASAP7_75t_R

# ports
set port_buffer BUFx2_ASAP7_75t_R

# repair, in ps
set setup_margin 10
set hold_margin 10

# Hold repair may use the kit's delay cells, which the dont-use list bars with the
# other xp drives. One delay cell gives a hold path what takes two to four BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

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


# power recovery after routing, in ps
set recover_power_percent 100
set recover_power_margin 20
