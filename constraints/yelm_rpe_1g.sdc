# Times in ps, loads in fF. MODE is func (the default) or shift.
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}

# clocks
if {$mode eq "func"} {
    set clk_period 1000
} else {
    set clk_period 10000
}
set ref_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk ref_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ref_clk}]

# clock slew, at every corner
set_max_transition -clock_path 60 [get_clocks {clk ref_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their arcs get 10% either way at every corner.
set macro_cells [get_lib_cells {*/fakeram7_256x34 */fakeram_256x128 */fakeregfile_128x64
    */fakeregfile_64x64 */fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# test controls
# Both are tied by mode: functional logic only in func, the scan path only in shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # shift: the scan path, with both reset synchronizers bypassed
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set reset_ports [get_ports {rst_n ref_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ref_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 8 [all_outputs]

# port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ref_edge [at_mean_arrival ref_clk]

set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_controls [get_ports {scan_en test_mode}]

if {$mode eq "func"} {
    # host interface
    set_input_delay {*}$clk_edge -max 610 [get_ports {host_desc_valid host_desc_data[*] host_cpl_ready}]
    set_input_delay {*}$clk_edge -min 0 [get_ports {host_desc_valid host_desc_data[*] host_cpl_ready}]
    set_output_delay {*}$clk_edge -max 610 [get_ports {host_desc_ready host_cpl_valid host_cpl_data[*]}]
    set_output_delay {*}$clk_edge -min 0 [get_ports {host_desc_ready host_cpl_valid host_cpl_data[*]}]

    # replica and acknowledgment interfaces
    set_input_delay {*}$clk_edge -max 445 [get_ports {rep_credit ack_valid ack_data[*]}]
    set_input_delay {*}$clk_edge -min 0 [get_ports {rep_credit ack_valid ack_data[*]}]
    set_output_delay {*}$clk_edge -max 445 [get_ports {rep_valid rep_data[*] ack_ready}]
    set_output_delay {*}$clk_edge -min 0 [get_ports {rep_valid rep_data[*] ack_ready}]

    # configuration interface
    set_input_delay {*}$clk_edge -max 500 [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
    set_input_delay {*}$clk_edge -min 0 [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]
    set_output_delay {*}$clk_edge -max 500 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
    set_output_delay {*}$clk_edge -min 0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]
} else {
    # every data port at 30% of the shift period
    set shift_budget [expr {0.3 * $clk_period}]
    set data_in [get_ports {host_desc_valid host_desc_data[*] host_cpl_ready rep_credit ack_valid ack_data[*]
        cfg_in_valid cfg_in_data[*] cfg_out_ready}]
    set data_out [get_ports {host_desc_ready host_cpl_valid host_cpl_data[*] rep_valid rep_data[*] ack_ready
        cfg_in_ready cfg_out_valid cfg_out_data[*]}]
    set_input_delay {*}$clk_edge -max $shift_budget $data_in
    set_input_delay {*}$clk_edge -min 0 $data_in
    set_output_delay {*}$clk_edge -max $shift_budget $data_out
    set_output_delay {*}$clk_edge -min 0 $data_out
}

# scan interface, 30% of each chain's clock period
set clk_scan_budget [expr {0.3 * $clk_period}]
set ref_scan_budget [expr {0.3 * $ref_period}]
set_input_delay {*}$clk_edge -max $clk_scan_budget [concat $scan_clk_in $scan_controls]
set_input_delay {*}$clk_edge -min 0 [concat $scan_clk_in $scan_controls]
set_output_delay {*}$clk_edge -max $clk_scan_budget $scan_clk_out
set_output_delay {*}$clk_edge -min 0 $scan_clk_out
set_input_delay {*}$ref_edge -max $ref_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ref_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ref_edge -max $ref_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ref_edge -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n and ref_rst_n are asynchronous and reach only the clear pins of their reset
# synchronizers in func. Their delay is bounded and hold is not checked, because
# release is resynchronized. In shift the synchronizers are bypassed and the tester
# drives both resets on the clock, so they get a port budget there instead.
if {$mode eq "func"} {
    set_max_delay 1000 -ignore_clock_latency -from $reset_ports
    set_false_path -hold -from $reset_ports
} else {
    set_input_delay {*}$clk_edge -max [expr {0.3 * $clk_period}] [get_ports rst_n]
    set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]
    set_input_delay {*}$ref_edge -max $ref_scan_budget [get_ports ref_rst_n]
    set_input_delay {*}$ref_edge -min 0 [get_ports ref_rst_n]
}

# tick crossing from ref_clk to clk
# The 1 us toggle is caught by a two-flop synchronizer in clk and changes at most once
# per 100 ref_clk cycles. Its wire is bounded to 1 ns and hold is not checked.
set tick_source [get_cells u_timer.tick_toggle*]
set tick_capture [get_cells u_timer.u_tick_sync.first_stage*]
set_max_delay 1000 -ignore_clock_latency -from $tick_source -to $tick_capture
set_false_path -hold -from $tick_source -to $tick_capture
