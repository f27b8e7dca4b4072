# Slice fill and final database

source flow/anser_slice/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/route.tcl
set_thread_count $threads

# Load the patched route
load_stage eco $timing_corners
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Fill, write the views, then extract and time
place_fill $fill_cells $flavours
write_final_views
extract_final_parasitics $timing_corners
report_clock_skew
report_stage final
