# Slice floorplan and scan check

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
# CHECK_DB names the database (default: the placed slice) and CHECK_SETTINGS
# the flow settings (default: flow/anser_slice/setup.tcl).

source scripts/floorplan_lib.tcl
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/anser_slice/setup.tcl"}]
source $settings
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
set limits signoff/anser_slice.limits.toml
set misses 0

puts "checking $database against $settings and $limits"

# Check the flow settings against the targets
set top_layer [limit_value $limits top_layer]
set top_supply_layer [limit_value $limits top_supply_layer]
expect {$max_routing_layer eq $top_layer} "settings: signals route up to $max_routing_layer, limit $top_layer"
expect {$supply_pin_layer eq $top_supply_layer} "settings: supply pins on $supply_pin_layer, limit $top_supply_layer"
expect {$own_bus_layer eq "M6" && $outer_feedthrough_layer eq "M6"} "settings: own-bus and outer feedthrough pins on $own_bus_layer and $outer_feedthrough_layer, planned M6"
expect {$center_feedthrough_layer eq "M4"} "settings: center feedthrough pins on $center_feedthrough_layer, planned M4"
expect {$target_utilization == 0.56} "settings: target utilization $target_utilization, planned 0.56"
expect {$scan_chain_limit <= 512} "settings: scan chains of at most $scan_chain_limit flops, limit 512"

# Load the database
read_db $database
set chip [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$chip getDbUnitsPerMicron]
set die [$chip getDieArea]
set core [$chip getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Check the outline against the rows and sites that the settings fix
set outline_width [expr {$slice_sites * $site_width}]
set outline_height [expr {$slice_rows * $row_height}]
expect {abs([um [$die dx]] - $outline_width) < 0.001 && abs([um [$die dy]] - $outline_height) < 0.001} \
  [format "outline %.3f x %.3f um, planned %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $outline_width $outline_height]

# Check utilization. The rule holds the placed cells, taps and macros to the
# target. Global placement already holds all but the few cells that repair
# adds at the place stage, so the rule applies to both databases. Later stages
# add the clock tree and hold buffers and are held to the ceiling only.
set stage [file rootname [file tail $database]]
source [file dirname $database]/floorplan_numbers.tcl
set sized [expr {($synth_cell_area + $synth_macro_area) / $core_area}]
expect {$sized <= $target_utilization + 0.005} [format "utilization at synthesis %.2f%% of the %.1f um2 core, at most %.0f%% before taps" [expr {100 * $sized}] $core_area [expr {100 * $target_utilization}]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
set figure [format "utilization at stage %s %.2f%% (cells and taps %.1f um2, macros %.1f um2)" $stage [expr {100 * $placed}] $cell_area $macro_area]
if {$stage in {global place}} {
  expect {abs($placed - $target_utilization) <= 0.005} "$figure, target [format %.0f [expr {100 * $target_utilization}]]% within 0.5 points"
} else {
  expect {$placed <= 0.68} "$figure, ceiling 68%"
}

# Check the macro columns: raw buffer flush with the west core edge, compressed
# buffer one channel further east, every macro turned to face the logic
set columns [dict create $raw_macro {} $compressed_macro {}]
foreach inst [$chip getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $columns $name]} {
    dict lappend columns $name $inst
  }
}
set expected_left [$core xMin]
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
foreach name [list $raw_macro $compressed_macro] {
  set insts [dict get $columns $name]
  expect {[llength $insts] == 4} "macros: [llength $insts] of $name, planned 4"
  foreach inst $insts {
    set box [$inst getBBox]
    set intruders [halo_rows $inst $halo_x $halo_y]
    expect {[$inst getOrient] eq $macro_orientation && [$box xMin] == $expected_left && [$inst getPlacementStatus] in {FIRM LOCKED} && $intruders == 0} \
      [format "macro %s: %s (pins facing east need %s), west side at %.3f um (column at %.3f), %s, %d rows in the halo" \
        [$inst getName] [$inst getOrient] $macro_orientation [um [$box xMin]] [um $expected_left] [$inst getPlacementStatus] $intruders]
  }
  set expected_left [expr {$expected_left + [[[lindex $insts 0] getMaster] getWidth] + round($macro_channel * $dbu)}]
}
# Count cells inside the halos, once they stand in rows
set inside 0
set off_rows 0
set row_height_dbu [expr {round($row_height * $dbu)}]
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {([$box yMin] - [$core yMin]) % $row_height_dbu} {
    incr off_rows
  }
  foreach macro [concat {*}[dict values $columns]] {
    set other [$macro getBBox]
    if {[$box xMin] < [$other xMax] + $halo_x && [$box xMax] > [$other xMin] - $halo_x && [$box yMin] < [$other yMax] + $halo_y && [$box yMax] > [$other yMin] - $halo_y} {
      incr inside
      break
    }
  }
}
if {$off_rows} {
  puts "NOTE  keep-outs: $off_rows cells are not legalized yet, so the halos are judged by their rows alone"
} else {
  expect {$inside == 0} "keep-outs: $inside cells inside a macro halo"
}

# Check the repeater strips along the feedthrough corridors on the
# floorplan, since global placement removes them
set strip_file [file join [file dirname $database] floorplan.odb]
if {![file exists $strip_file]} {
  error "no floorplan database $strip_file for the repeater strips"
}
set strip_database [odb::dbDatabase_create]
odb::read_db $strip_database $strip_file
set strips 0
foreach blockage [[[$strip_database getChip] getBlock] getBlockages] {
  set box [$blockage getBBox]
  set edge_strip [expr {abs([um [$box xMin]] - $logic_edge) < 1.0 || abs([um [$box xMax]] - [um [$core xMax]]) < 1.0}]
  set in_band 0
  foreach band [list $ingress_band $egress_band] {
    if {abs([um [$box yMin]] - [lindex $band 0]) < 0.01 && abs([um [$box yMax]] - [lindex $band 1]) < 0.01} {
      set in_band 1
    }
  }
  if {$edge_strip && $in_band && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr strips
  }
}
expect {$strips == 4} "keep-outs: $strips partial blockages along the corridor ends in the floorplan, planned 4"

# Check pin sides, layers and bands
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set control_west [expr {[$die xMax] - [$die dx] / 4}]
set groups [dict create]
set twin_misses 0
foreach bterm [$chip getBTerms] {
  set name [$bterm getName]
  lassign [pin_place $bterm] edge layer x y
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    expect {[lsort -unique $layers] eq $supply_pin_layer} "supply pin $name on [lsort -unique $layers]"
    continue
  }
  switch -regexp -- $name {
    {^(ing|egr)_} {
      set band [expr {[string match ing_* $name] ? "north" : "south"}]
      set half [expr {$y > $middle ? "north" : "south"}]
      set group "own [string range $name 0 2] east $own_bus_layer $band band"
      set ok [expr {$edge eq "east" && $layer eq $own_bus_layer && $half eq $band}]
    }
    {^ftc_(ing|egr)_} {
      set band [expr {[string match ftc_ing_* $name] ? "north" : "south"}]
      set half [expr {$y > $middle ? "north" : "south"}]
      set group "center feedthrough [string range $name 4 6] east $center_feedthrough_layer $band band"
      set ok [expr {$edge eq "east" && $layer eq $center_feedthrough_layer && $half eq $band}]
    }
    {^fto_} {
      set group "outer feedthrough west $outer_feedthrough_layer at twin height"
      set twin [pin_place [$chip findBTerm [string range $name 4 end]]]
      set ok [expr {$edge eq "west" && $layer eq $outer_feedthrough_layer && $y == [lindex $twin 3]}]
    }
    default {
      set group "control south $control_layer east quarter"
      set ok [expr {$edge eq "south" && $layer eq $control_layer && $x >= $control_west}]
    }
  }
  dict incr groups "$group: pins"
  if {!$ok} {
    dict incr groups "$group: misplaced"
    if {[dict get $groups "$group: misplaced"] <= 3} {
      puts "      $name on $edge edge, $layer, at [format %.3f [um $x]] [format %.3f [um $y]] um"
    }
  }
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    incr twin_misses
  }
}
foreach key [lsort [dict keys $groups {*: pins}]] {
  set group [string range $key 0 end-6]
  set wrong [expr {[dict exists $groups "$group: misplaced"] ? [dict get $groups "$group: misplaced"] : 0}]
  expect {$wrong == 0} "pins $group: [dict get $groups $key] pins, $wrong misplaced"
}
expect {$twin_misses == 0} "pins: $twin_misses signal pins above $max_routing_layer"

# Check signal wires, if any, against the top layer
set high_wires [wires_above $chip $max_routing_layer]
expect {$high_wires == 0} "routing: $high_wires signal wire paths above $max_routing_layer"

# Trace the scan chains
set scan_flops 0
set plain_flops 0
foreach inst [$chip getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} { incr plain_flops }
}
expect {$plain_flops == 0} "scan: $plain_flops flops without scan, $scan_flops scan flops"
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$chip findBTerm "$scan_in_port\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  lassign [trace_chain $net $scan_flops] flops end
  set length [llength $flops]
  incr stitched $length
  expect {$end eq "$scan_out_port\[$chain\]" && $length > 0 && $length <= $scan_chain_limit} "scan chain $chain: $length flops, ends at '$end'"
}
if {$stitched} {
  expect {$stitched == $scan_flops} "scan: $stitched of $scan_flops scan flops on chains"
} else {
  puts "NOTE  scan: no chains stitched yet"
}

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
