# Top ECO plan

source flow/anser_top/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/eco.tcl
source flow/anser_top/stage.tcl
set_thread_count $threads

# Load the detailed route with its extracted parasitics
load_top_stage route $timing_corners
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_wire_estimates
apply_dont_use $dont_use_cells
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/route.spef
}

# Choose the swaps. SLVT is free here as at placement, and its share is
# reported against the limit at the final stage.
plan_threshold_swaps $build_dir/eco_swaps.tcl 8
