# Top placement picture

source flow/anser_top/setup.tcl
read_db $build_dir/[expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}].odb

# Show blocks, pins and the cell density. Single cells are too small to draw at this size.
set options {}
foreach {control value} {Layers/* false Nets/Power false Nets/Ground false {Heat Maps/Placement Density} true} {
  lappend options -display_option [list $control $value]
}

# Write about 800 pixels wide
file mkdir [file dirname $::env(IMAGE_FILE)]
save_image {*}$options -width 800 $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
