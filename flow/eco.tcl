set timing_corners {slow fast}
source flow/setup.tcl
read_design
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# timing of the routed database
# The timer sees extracted wires only once they come back through a SPEF, so the
# repair below would otherwise work on pin loads alone.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $reports/8_eco_before.spef
read_spef $reports/8_eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $reports/8_eco_hold_before.txt

# The fill comes out first, to free the rows, and goes back at the end. Only new and
# resized cells move, and only the nets that they touch are routed again.
remove_fillers
global_route -start_incremental

# repair on extracted parasitics, in both modes
if {[info exists repair_slew_in_eco] && $repair_slew_in_eco} {
    repair_design_with_controls
}
lassign [report_scenes "eco before repair"] setup_before hold_before
set hold_floor [expr {[info exists eco_hold_floor] ? $eco_hold_floor : 0}]
if {$setup_before < 0 || $hold_before < $hold_floor} {
    repair_timing -setup -setup_margin 0
    repair_hold $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/8_eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/8_eco_antenna.rpt

# The final layout is written before extraction, which drops the router's patches.
save_stage 8_eco
set final $::env(FINAL_DIR)
file mkdir $final
write_db $final/$::env(TOP).odb
write_def $final/$::env(TOP).def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $final/$::env(TOP).v

extract_parasitics -ext_model_file $rules
write_spef $final/$::env(TOP).spef
read_spef $final/$::env(TOP).spef
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew cap} \
    -format full_clock_expanded > $reports/8_eco_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $reports/8_eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_limits.txt
lassign [report_scenes eco] setup_after hold_after
puts "eco: setup $setup_before ps to $setup_after ps, hold $hold_before ps to $hold_after ps"
