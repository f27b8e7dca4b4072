# Slice ECO

source flow/anser_slice/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
set_thread_count $threads

# Load the routed database with the parasitics that sign-off extracted
load_stage $::env(ECO_STAGE) $timing_corners
read_flow_constraints
foreach corner $timing_corners {
  read_spef -corner $corner build/signoff/$block/parasitics/$corner.spef
}
report_worst_slack -max
report_worst_slack -min
