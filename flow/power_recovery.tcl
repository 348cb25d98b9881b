# Downsizing off the critical paths on the routed database, on its own extracted
# wires, before the last hold repair. Cells move only where a new size does not fit,
# and only the nets that they touch are routed again.
set timing_corners {slow fast}
source flow/setup.tcl
read_design
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $reports/7_power_before.spef
read_spef $reports/7_power_before.spef
report_design_area
lassign [report_scenes "power before"] setup_before hold_before

remove_fillers
global_route -start_incremental
repair_timing -recover_power $recover_power_percent -setup_margin $recover_power_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_power_congestion.rpt
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/7_power_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $rules
write_spef $reports/7_power_after.spef
read_spef $reports/7_power_after.spef
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
lassign [report_scenes "power after"] setup_after hold_after
puts "power: setup $setup_before ps to $setup_after ps, hold $hold_before ps to $hold_after ps"

save_stage 7_power
