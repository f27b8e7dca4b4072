# Slice global route

source flow/anser_slice/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
set_thread_count $threads

# Load the clock tree
load_stage clock $timing_corners
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_estimates
apply_dont_use [concat $dont_use_cells [kit_flavour_cells $restricted_flavours]]

# Route globally
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $build_dir/reports/groute_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance on the routed estimates
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion_design.rpt

# Repair setup, then hold, as after the tree
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/groute_congestion_timing.rpt
check_placement -verbose

# Check antennas. The kit's technology LEF states no antenna rules, so a
# finding here means the rules were read from elsewhere.
set antenna_nets [check_antennas -report_file $build_dir/reports/groute_antennas.rpt]
puts "antenna check: $antenna_nets nets"

# Report and save
estimate_parasitics -global_routing
report_stage groute
write_guides $build_dir/groute.guide
save_stage groute
