# Routed parasitics of a block, whose setup file BLOCK_SETUP names

source $::env(BLOCK_SETUP)
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/route.tcl
set_thread_count $threads

# Extract the detailed route. The database is not written again, since
# extraction drops the router's patches.
read_db $build_dir/route.odb
write_routed_spef route
