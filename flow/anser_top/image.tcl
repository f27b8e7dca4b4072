# Top placement picture

source flow/anser_top/setup.tcl
read_db $build_dir/[expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}].odb

# Show blocks, pins and the cell density. Single cells are too small to draw at this size.
set options {}
foreach {control value} {Layers/* false Nets/Power false Nets/Ground false {Heat Maps/Placement Density} true} {
  lappend options -display_option [list $control $value]
}

# Show the named routing layers instead of the density, for a routed stage
if {[info exists ::env(IMAGE_LAYERS)]} {
  set options {}
  foreach {control value} {Layers/* false Nets/Power false Nets/Ground false} {
    lappend options -display_option [list $control $value]
  }
  foreach layer $::env(IMAGE_LAYERS) {
    lappend options -display_option [list Layers/$layer true]
  }
}

# Write about 800 pixels wide
file mkdir [file dirname $::env(IMAGE_FILE)]
save_image {*}$options -width 800 $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
