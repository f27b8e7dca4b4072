# Slice abstract and timing views

source flow/anser_slice/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
set_thread_count $threads
set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Write the abstract
if {$view eq "lef"} {
  read_db $build_dir/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$block.lef
  exit
}

# Load one corner only. With several loaded, every view would get the slow
# corner's clock-to-output.
load_stage $stage [list $view]
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
} else {
  set_wire_estimates
  estimate_parasitics -placement
}
set tree_built [expr {$stage ni {floorplan global place}}]
if {$tree_built} {
  set ::clock_tree_built 1
}

# Read the constraints without their driving cells, which the model would
# otherwise count into every arc
set handle [open $sdc_func]
set constraints {}
foreach line [split [read $handle] "\n"] {
  if {![string match set_driving_cell* $line]} {
    append constraints $line "\n"
  }
}
close $handle
set views_sdc $build_dir/views_$view.sdc
set handle [open $views_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $views_sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Annotate the routed parasitics again, since the output loads were set after the first read
if {$stage eq "final"} {
  read_spef $build_dir/final.spef
}

write_timing_model -library_name ${block}_$view -cell_name $block $views_dir/${block}_$view.lib
puts "wrote $views_dir/${block}_$view.lib"
