# Slice detailed route

source flow/anser_slice/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/route.tcl
set_thread_count $threads

# Load the global route
load_stage groute $timing_corners
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
read_guides $build_dir/groute.guide
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Route, and stop on any marker or open net
route_in_detail $route_end_iteration

save_stage route
