# CI checks on a top stage database

source flow/anser_top/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/anser_top/stage.tcl
set_thread_count $threads
set stage $::env(STAGE)
set sdc $::env(SDC)

# Load the stage with the slice's timing views
load_top_stage $stage {slow}

# Check constraints, macros and supplies
set problems [check_constraints $sdc $build_dir/reports/${stage}_[file rootname [file tail $sdc]]_setup.rpt {core_rst_n hresetn}]
incr problems [check_macros]
incr problems [check_supplies [expr {$stage ni {floorplan global}}]]

if {$problems} {
  puts "CHECK FAIL: $stage with [file tail $sdc], $problems problems"
  exit 1
}
puts "CHECK PASS: $stage with [file tail $sdc]"
