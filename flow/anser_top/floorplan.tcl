# Top floorplan

source flow/anser_top/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/pins.tcl
set_thread_count $threads

# Read the netlist
read_kit_lefs $flavours $macros
read_lef $slice_lef
read_kit_liberty {slow} $flavours $macros
read_liberty -corner slow [dict get $slice_liberty slow]
read_verilog $build_dir/synth.v
link_design $block
set db [ord::get_db]
set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
puts "slice views: $slice_lef"

# Swap each flop for its scan twin, keeping its name and nets. The first
# stages of the synchronizers stay plain and off the chains.
set scan_enable [[$chip findBTerm $scan_enable_port] getNet]
set swapped 0
set kept {}
foreach inst [$chip getInsts] {
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop flavour]} continue
  set name [$inst getName]
  if {[string match $synchronizer_first_stage $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster [dict get $scan_flop_twins $flop]_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $chip $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops, kept [llength $kept] synchronizer first stages: [join $kept {, }]"

# Sum the column's cell and memory areas
set memories {}
set cell_area 0.0
set memory_area 0.0
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $slice_master} {
    continue
  } elseif {[$master isBlock]} {
    lappend memories $inst
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set slice_width [um [[$db findMaster $slice_master] getWidth]]
set slice_height [um [[$db findMaster $slice_master] getHeight]]
puts [format "column cells %.1f um2, memories %.1f um2, slice %.3f x %.3f um" $cell_area $memory_area $slice_width $slice_height]

# Size the die: the strip under the slices, and the column of the frozen outline
set core_top [expr {ceil(($strip_height + $slice_height) / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_top + $core_margin}]
set column_utilization [expr {($cell_area + $memory_area) / $column_width / ($core_top - $core_margin)}]
puts [format "column %.3f um wide, %.1f%% used by its synthesized cells and memories" $column_width [expr {100 * $column_utilization}]]

# Put each slice on the M5 track grid, the east ones mirrored, so that
# their control pins land on the top's tracks. A mirrored slice's tracks
# count from its east edge, which moves them by twice the track offset.
set m5_pitch [um [[[ord::get_db_tech] findLayer M5] getPitch]]
set m5_offset 0.012
proc on_track {x orientation} {
  set pitch [dbu $::m5_pitch]
  set low [dbu $x]
  if {$orientation eq "MY"} {
    set reference [expr {$low + [dbu $::slice_width] - 2 * [dbu $::m5_offset]}]
  } else {
    set reference $low
  }
  return [um [expr {$low + ($pitch - $reference % $pitch) % $pitch}]]
}

# Lay out west to east
set slice_x [dict create]
set x $edge_margin
foreach name [lrange $slice_names 0 1] orientation [lrange $slice_orientations 0 1] {
  dict set slice_x $name [on_track $x $orientation]
  set x [expr {[dict get $slice_x $name] + $slice_width + $slice_channel}]
}
set column_left $x
set x [expr {$column_left + $column_width + $slice_channel}]
foreach name [lrange $slice_names 2 3] orientation [lrange $slice_orientations 2 3] {
  dict set slice_x $name [on_track $x $orientation]
  set x [expr {[dict get $slice_x $name] + $slice_width + $slice_channel}]
}
set column_right [expr {[dict get $slice_x [lindex $slice_names 2]] - $slice_channel}]
set die_width [expr {ceil(([dict get $slice_x [lindex $slice_names 3]] + $slice_width + $edge_margin) / $site_width) * $site_width}]
puts [format "die %.3f x %.3f um, column %.3f to %.3f um (%.3f wide)" $die_width $die_height $column_left $column_right [expr {$column_right - $column_left}]]

# Create the die, rows and tracks
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $core_margin $die_width $core_top]
source $kit_dir/openRoad/make_tracks.tcl

# Place the slices over the strip
foreach name $slice_names orientation $slice_orientations {
  place_macro -macro_name $name -location [list [dict get $slice_x $name] $strip_height] -orientation $orientation -exact
  set box [[$chip findInst $name] getBBox]
  puts [format "placed %s %s at %.3f %.3f to %.3f %.3f" $name $orientation [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Place the metadata memories as one block in the column's middle band:
# the tag array with its pins to the west logic, one bank column facing a pin
# channel beside the tag array, and the other bank column facing east
set tag {}
set banks {}
foreach inst $memories {
  if {[[$inst getMaster] getName] eq $tag_macro} {
    lappend tag [$inst getName]
  } else {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set tag_master [$db findMaster $tag_macro]
set bank_master [$db findMaster $bank_macro]
set tag_width [um [$tag_master getWidth]]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set block_height [um [$tag_master getHeight]]
set block_width [expr {$tag_width + $macro_pin_channel + 2 * $bank_width + 2 * [lindex $macro_halo 0]}]
set block_left [expr {($column_left + $column_right - $block_width) / 2}]
set block_bottom [expr {round(($core_top + $strip_height - $block_height) / 2 / 2.16) * 2.16}]
set placements [list [list [lindex $tag 0] R0 $block_left $block_bottom]]
set bank_left [expr {$block_left + $tag_width + $macro_pin_channel}]
set bank_right [expr {$bank_left + $bank_width + 2 * [lindex $macro_halo 0]}]

# Keep a gap between the stacked banks. Abutted, the lower bank's M4
# obstruction stood 48 nm from the upper bank's first read-data pin, and the
# detailed route left a spacing marker at each of the two pins. The gap of
# 2.16 um keeps the upper bank's M4 pins on their tracks (a multiple of
# 0.048 um) and its edges on row boundaries.
set bank_gap 2.16
set upper_bank_bottom [expr {$block_bottom + $bank_height + $bank_gap}]
lappend placements [list [lindex $banks 0] R0 $bank_left $upper_bank_bottom]
lappend placements [list [lindex $banks 1] R0 $bank_left $block_bottom]
lappend placements [list [lindex $banks 2] MY $bank_right $upper_bank_bottom]
lappend placements [list [lindex $banks 3] MY $bank_right $block_bottom]
foreach placement $placements {
  lassign $placement name orientation x y
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set box [[$chip findInst $name] getBBox]
  puts [format "placed %s %s at %.3f %.3f to %.3f %.3f" $name $orientation [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Cut rows around the blocks and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid: rails on M1 and M2, straps on M7, mesh on M8 and M9 with
# the supply pins on M9. Vias from M6 to M7 and from M8 to M9 are spread out
# to meet the cut spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins

# Put an M7 pair just outside the east bank column's keep-out, where the
# banks' pins face the logic. With the nearest strap 9.4 um away, the rails'
# ends along that edge dropped 27 mV.
set m7_pitch [dict get $strap_m7 -pitch]
set m7_offset [expr {fmod($bank_right + $bank_width + [lindex $macro_halo 0] + [dict get $strap_m7 -width] / 2, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 {*}$strap_m7 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 {*}$strap_m8

# Center the M9 pairs on the die, so that the last strap of each net lies
# inside it. The offset is a strap's center. A fixed offset left the east
# 20 um of the die without VDD.
set m9_pitch [dict get $strap_m9 -pitch]
set m9_pair [expr {2 * [dict get $strap_m9 -width] + [dict get $strap_m9 -spacing]}]
set m9_count [expr {int(($die_width - $m9_pair) / $m9_pitch)}]
set m9_offset [expr {round((($die_width - $m9_count * $m9_pitch - $m9_pair) / 2 + [dict get $strap_m9 -width] / 2) * 1000) / 1000.0}]
add_pdn_stripe -grid core -layer M9 {*}$strap_m9 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
# The rail-to-strap stacks are two cuts wide. Filled across the whole M7
# strap, their M3 landings closed every M3 track under the straps in the
# north band, and the third pass's last detailed-route markers were M3
# shorts against them.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins from the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Join the memories' M4 supply bars from the M7 straps that cross them. The
# grid takes no halo, because the core grid drops its vias inside one: with the
# keep-out as halo, the rails under the block were fed only from its far ends
# and dropped 77 mV on VSS.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macros -halo {0 0 0 0}
add_pdn_connect -grid memories -layers {M4 M7} -cut_pitch 0.078
pdngen

# List free pin positions on a layer between two x values, every step tracks
# and clear of the supply straps
proc free_tracks {layer_name low high step clearance} {
  set grid [$::chip findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set pitch [um [lindex [$grid getGridPatternX 0] 2]]
  set half_width [um [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / 2}]]
  set spans [supply_spans $layer_name]
  set found {}
  set last -1e9
  foreach position [lsort -integer [$grid getGridX]] {
    set at [um $position]
    if {$at < $low || $at > $high || $at - $last < $step * $pitch - 1e-6} continue
    set clear 1
    foreach span $spans {
      if {$at + $half_width + $clearance > [lindex $span 0] && $at - $half_width - $clearance < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend found [list $at $layer_name]
      set last $at
    }
  }
  return $found
}

# Place a group of pins on one edge, in the given order, on the free M5 and
# M7 positions nearest the column's center
proc place_pin_group {edge names} {
  set center [expr {($::column_left + $::column_right) / 2}]
  set positions {}
  foreach layer $::pin_layers {
    lappend positions {*}[free_tracks $layer $::column_left $::column_right [dict get $::pin_track_step $layer] $::pin_supply_clearance]
  }
  set ranked {}
  foreach position $positions {
    lappend ranked [list [expr {abs([lindex $position 0] - $center)}] {*}$position]
  }
  set count [llength $names]
  if {[llength $ranked] < $count} {
    error "$edge edge: [llength $ranked] pin positions over the column for $count pins"
  }
  set chosen [lsort -real -index 1 [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]]
  foreach name $names position $chosen {
    lassign $position distance along layer
    place_edge_pin $name $layer $edge $along
  }
  puts [format "%s edge: %d pins from x %.3f to %.3f um" $edge $count [lindex $chosen 0 1] [lindex $chosen end 1]]
}

# Name a port group's bits in index order
proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$::chip getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Place the L2 ports on the north edge over the column, port A to the west
set north [port_bits {l2a_valid l2a_ready l2a_last l2a_addr* l2a_data* l2b_valid l2b_ready l2b_last l2b_addr* l2b_data*}]
place_pin_group north $north

# Place the rest on the south edge, centered: the west slices' scan ports,
# metadata, clocks and test, fabric, AHB-Lite, then the east slices' and
# the top's own scan ports
set scan_bits {}
foreach direction {scan_in scan_out} {
  foreach bit [port_bits [list $direction*]] {
    regexp {\[(\d+)\]} $bit -> index
    lappend scan_bits [list $index $bit]
  }
}
set west_scan {}
set east_scan {}
foreach item [lsort -integer -index 0 $scan_bits] {
  if {[lindex $item 0] < 20} {
    lappend west_scan [lindex $item 1]
  } else {
    lappend east_scan [lindex $item 1]
  }
}
set south [concat $west_scan [port_bits {md_*}] [port_bits {core_clk core_rst_n scan_en test_mode}] \
  [port_bits {fab_*}] [port_bits {hclk hresetn ahb_*}] $east_scan]
place_pin_group south $south

# Report what is left unplaced
set unplaced 0
foreach bterm [$chip getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced pins left unplaced"
}

# Record the sizing for later stages
set numbers [open $build_dir/floorplan_numbers.tcl w]
puts $numbers "set synth_cell_area $cell_area"
puts $numbers "set synth_memory_area $memory_area"
puts $numbers "set column {$column_left $column_right}"
puts $numbers "set slice_x {$slice_x}"
close $numbers

save_stage floorplan
