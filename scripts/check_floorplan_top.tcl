# Top floorplan and scan check

# Usage: openroad -exit -no_init scripts/check_floorplan_top.tcl
# CHECK_DB names the database (default: the top after global placement) and
# CHECK_SETTINGS the flow settings (default: flow/anser_top/setup.tcl).

source scripts/floorplan_lib.tcl
source flow/lib/scan.tcl
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/anser_top/setup.tcl"}]
set limits signoff/anser_top.limits.toml
foreach file [list $settings $limits] {
  if {![file isfile $file]} {
    puts "FLOORPLAN CHECK FAIL: no file $file"
    exit 1
  }
}
source $settings
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/global.odb"}]
if {![file isfile $database]} {
  puts "FLOORPLAN CHECK FAIL: no database $database"
  exit 1
}
set misses 0

# Outline as built, fixed at RTL freeze
set planned_die {397.656 175.5}
set planned_core {0.54 174.96}

# Slices west to east before snapping: 3 um margin, 59.832 um slices, 5 um
# channels, the 132.248 um column. Each is then moved east onto the M5
# tracks by less than one pitch, and the moves add up from west to east.
set planned_slices {u_slice0 R0 3.0 u_slice1 R0 67.832 u_slice2 MY 269.912 u_slice3 MY 334.744}
set planned_slice_rows {8.64 174.96}
set planned_channel 5.0

# Metadata block: tag array west, banks 0 and 1 facing the pin channel, banks 2 and 3 mirrored
set planned_memories {tag R0 0 R0 1 R0 2 MY 3 MY}

# Pins and layers
set planned_pin_layers {M5 M7}
set planned_min_layer M2
set planned_supply_wires {M1 M2 M7 M8 M9}
set planned_l2_pins 1112
set planned_south_pins 972

# The pins take the free positions nearest the column's center on every
# second M5 and M7 track, and no strap blocks the M5 positions, 0.096 um
# apart. The ends of a centered group therefore stand within about 0.1 um of
# the same distance from the center, and half a micron is allowed.
set center_tolerance 0.5

# Scan: ten chains per slice on bits 10i to 10i+9, the top's own 31 core
# chains from bit 40 and one hclk chain on bit 71. Five flops stay off the
# chains: both stages of the core reset synchronizer and the first stages
# of three synchronizers.
set planned_slice_chains 10
set planned_core_chains {40 31}
set planned_hclk_chains {71 1}
set planned_plain_flops 5

puts "checking $database against $settings and $limits"

# Read the flow settings that the check uses
set missing {}
foreach name {max_routing_layer min_routing_layer pin_layers strap_m8 strap_m9 slice_master slice_names slice_orientations
              edge_margin slice_channel strip_height column_width tag_macro bank_macro macro_halo
              scan_in_port scan_out_port scan_chain_limit core_scan_chains hclk_scan_chains} {
  if {![info exists $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "FAIL  settings: [join $missing {, }] not set in $settings"
  puts "FLOORPLAN CHECK FAIL: [llength $missing] settings missing"
  exit 1
}

# Check the flow settings against the targets
set top_layer [limit_value $limits top_layer]
set top_supply_layer [limit_value $limits top_supply_layer]
expect {$max_routing_layer eq $top_layer} "settings: signals route up to $max_routing_layer, limit $top_layer"
expect {$min_routing_layer eq $planned_min_layer} "settings: signals route from $min_routing_layer, planned $planned_min_layer"
expect {$pin_layers eq $planned_pin_layers} "settings: pins on $pin_layers, planned $planned_pin_layers"
set names {}
set orientations {}
foreach {name orientation x} $planned_slices {
  lappend names $name
  lappend orientations $orientation
}
expect {$slice_names eq $names && $slice_orientations eq $orientations} \
  "settings: slices $slice_names in $slice_orientations, planned $names in $orientations"
expect {$edge_margin == 3.0 && $slice_channel == $planned_channel && $strip_height == [lindex $planned_slice_rows 0]} \
  "settings: margin $edge_margin um, channels $slice_channel um, slices at y $strip_height um, planned 3, $planned_channel and [lindex $planned_slice_rows 0]"
expect {$column_width == 132.246} "settings: column $column_width um wide, planned 132.246 um by the frozen outline"
expect {[lindex $macro_halo 0] == 1.08} "settings: memory halo [lindex $macro_halo 0] um east and west, planned 1.08"
expect {$scan_chain_limit <= 512} "settings: scan chains of at most $scan_chain_limit flops, limit 512"
expect {$core_scan_chains eq $planned_core_chains && $hclk_scan_chains eq $planned_hclk_chains} \
  "settings: core_clk chains $core_scan_chains, hclk chains $hclk_scan_chains (first bit, count), planned $planned_core_chains and $planned_hclk_chains"

# Load the database
read_db $database
set chip [ord::get_db_block]
set tech [ord::get_db_tech]
if {$chip eq "NULL"} {
  puts "FLOORPLAN CHECK FAIL: no block in $database"
  exit 1
}
set dbu [$chip getDbUnitsPerMicron]
set die [$chip getDieArea]
set core [$chip getCoreArea]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc near {value target} { return [expr {abs($value - $target) < 0.001}] }

# Check the outline and core
expect {[near [um [$die dx]] [lindex $planned_die 0]] && [near [um [$die dy]] [lindex $planned_die 1]]} \
  [format "outline %.3f x %.3f um, planned %.3f x %.3f um" [um [$die dx]] [um [$die dy]] {*}$planned_die]
expect {[near [um [$core yMin]] [lindex $planned_core 0]] && [near [um [$core yMax]] [lindex $planned_core 1]]} \
  [format "core from y %.3f to %.3f um, planned %.2f to %.2f um" [um [$core yMin]] [um [$core yMax]] {*}$planned_core]

# Check each slice's orientation and position
set m5_pitch [um [[$tech findLayer M5] getPitch]]
set slice_count 0
foreach inst [$chip getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    incr slice_count
  }
}
expect {$slice_count == 4} "slices: $slice_count instances of $slice_master, planned 4"
set index 0
foreach {name orientation planned_x} $planned_slices {
  incr index
  set inst [$chip findInst $name]
  if {$inst eq "NULL"} {
    expect 0 "slice $name: not in the database"
    continue
  }
  set box [$inst getBBox]
  set moved [expr {[um [$box xMin]] - $planned_x}]
  set reach [expr {$index * $m5_pitch}]
  expect {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED}} \
    "slice $name: [$inst getOrient], planned $orientation, [$inst getPlacementStatus]"
  expect {[near [um [$box yMin]] [lindex $planned_slice_rows 0]] && [near [um [$box yMax]] [lindex $planned_slice_rows 1]]
          && $moved > -0.001 && $moved < $reach} \
    [format "slice %s: x %.3f to %.3f um, %.3f um east of the planned %.3f (under %.3f), y %.3f to %.3f um, planned %.2f to %.2f" \
      $name [um [$box xMin]] [um [$box xMax]] $moved $planned_x $reach [um [$box yMin]] [um [$box yMax]] {*}$planned_slice_rows]
}

# Take the column between the inner slices, less their channels, and the
# north edge's middle half from the outline. Both are held to the plan
# through the slices and the outline above.
set column {0 0}
set west_inner [$chip findInst [lindex $planned_slices 3]]
set east_inner [$chip findInst [lindex $planned_slices 6]]
if {$west_inner ne "NULL" && $east_inner ne "NULL"} {
  set column [list [expr {[um [[$west_inner getBBox] xMax]] + $planned_channel}] [expr {[um [[$east_inner getBBox] xMin]] - $planned_channel}]]
}
set die_width [um [$die dx]]
set middle_half [list [expr {[um [$die xMin]] + $die_width / 4}] [expr {[um [$die xMin]] + 3 * $die_width / 4}]]
set center_line [expr {[um [$die xMin]] + $die_width / 2}]
puts [format "      column x %.3f to %.3f um, middle half of the north edge x %.3f to %.3f um, center line x %.3f um" {*}$column {*}$middle_half $center_line]

# Check the metadata memories: orientation, order and keep-out
set memories [dict create]
foreach inst [$chip getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tag_macro} {
    dict lappend memories tag $inst
  } elseif {$master eq $bank_macro && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict lappend memories $bank $inst
  } elseif {$master eq $bank_macro} {
    dict lappend memories unknown $inst
  }
}
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
expect {![dict exists $memories unknown]} "memories: every $bank_macro names its bank"
set order {}
foreach {key orientation} $planned_memories {
  set insts [expr {[dict exists $memories $key] ? [dict get $memories $key] : {}}]
  if {[llength $insts] != 1} {
    expect 0 "memory $key: [llength $insts] instances, planned 1"
    continue
  }
  set inst [lindex $insts 0]
  set box [$inst getBBox]
  set intruders [halo_rows $inst $halo_x $halo_y]
  expect {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED} && $intruders == 0
          && [um [$box xMin]] >= [lindex $column 0] && [um [$box xMax]] <= [lindex $column 1]} \
    [format "memory %s: %s, planned %s, %s, x %.3f to %.3f um in the column (%.3f to %.3f), %d rows in the halo" \
      [$inst getName] [$inst getOrient] $orientation [$inst getPlacementStatus] [um [$box xMin]] [um [$box xMax]] {*}$column $intruders]
  lappend order [list $key [$box xMin] [$box xMax]]
}
if {[llength $order] == 5} {
  set tag_east [lindex $order 0 2]
  set pair_west [expr {min([lindex $order 1 1], [lindex $order 2 1])}]
  set pair_east [expr {max([lindex $order 1 2], [lindex $order 2 2])}]
  set mirrored_west [expr {min([lindex $order 3 1], [lindex $order 4 1])}]
  expect {$tag_east <= $pair_west && $pair_east <= $mirrored_west} "memories: tag array, banks 0 and 1, banks 2 and 3 from west to east"
}

# Sort the signal pins into the planned groups
set groups [dict create]
set south_span {}
foreach bterm [$chip getBTerms] {
  set name [$bterm getName]
  lassign [pin_place $bterm] edge layer x y
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend supply_pins $name [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set along [um $x]
  set on_column [expr {$along >= [lindex $column 0] && $along <= [lindex $column 1]}]
  set layer_ok [expr {$layer in $planned_pin_layers}]
  switch -regexp -- $name {
    {^l2[ab]_} {
      set group "L2 north, over the column and the middle half"
      set ok [expr {$edge eq "north" && $layer_ok && $on_column && $along >= [lindex $middle_half 0] && $along <= [lindex $middle_half 1]}]
    }
    {^fab_} { set group "fabric south, over the column" }
    {^md_} { set group "metadata south, over the column" }
    {^(ahb_|hclk$|hresetn$)} { set group "AHB-Lite south, over the column" }
    {^(core_clk|core_rst_n|scan_en|test_mode)$} { set group "clock, reset and test south, over the column" }
    {^scan_(in|out)\[} { set group "scan south, over the column" }
    default { set group "outside every planned group" }
  }
  if {[string match "* south, *" $group]} {
    set ok [expr {$edge eq "south" && $layer_ok && $on_column}]
    lappend south_span $along
  } elseif {$group eq "outside every planned group"} {
    set ok 0
  }
  dict incr groups "$group: pins"
  if {!$ok} {
    dict incr groups "$group: misplaced"
    if {[dict get $groups "$group: misplaced"] <= 3} {
      puts [format "      %s on %s edge, %s, at %.3f %.3f um" $name $edge $layer $along [um $y]]
    }
  }
}

# Check pin sides, spans and counts
foreach group {"L2 north, over the column and the middle half" "fabric south, over the column" "metadata south, over the column"
               "AHB-Lite south, over the column" "clock, reset and test south, over the column" "scan south, over the column"} {
  set count [expr {[dict exists $groups "$group: pins"] ? [dict get $groups "$group: pins"] : 0}]
  set wrong [expr {[dict exists $groups "$group: misplaced"] ? [dict get $groups "$group: misplaced"] : 0}]
  expect {$count > 0 && $wrong == 0} "pins $group on $planned_pin_layers: $count pins, $wrong misplaced"
}
set stray [expr {[dict exists $groups "outside every planned group: pins"] ? [dict get $groups "outside every planned group: pins"] : 0}]
expect {$stray == 0} "pins: $stray signal pins outside every planned group"
set l2_count [expr {[dict exists $groups "L2 north, over the column and the middle half: pins"] ? [dict get $groups "L2 north, over the column and the middle half: pins"] : 0}]
expect {$l2_count == $planned_l2_pins && [llength $south_span] == $planned_south_pins} \
  "pins: $l2_count L2 pins and [llength $south_span] south pins, planned $planned_l2_pins and $planned_south_pins"
if {[llength $south_span]} {
  set south_west [tcl::mathfunc::min {*}$south_span]
  set south_east [tcl::mathfunc::max {*}$south_span]
  set offset [expr {($south_west + $south_east) / 2 - $center_line}]
  expect {abs($offset) <= $center_tolerance} \
    [format "pins south group from x %.3f to %.3f um, middle %.3f um off the center line, tolerance %.1f um" \
      $south_west $south_east $offset $center_tolerance]
}

# Check the supply pins and grid layers
foreach net {VDD VSS} {
  set layers [expr {[info exists supply_pins] && [dict exists $supply_pins $net] ? [lsort -unique [dict get $supply_pins $net]] : {}}]
  expect {$top_supply_layer in $layers} "supply pins $net on $layers, fed on $top_supply_layer, limit $top_supply_layer"

  # Leave out the fill patches that the via stacks put on M5 and M6
  set wires {}
  set db_net [$chip findNet $net]
  if {$db_net ne "NULL"} {
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
          lappend wires [[$box getTechLayer] getName]
        }
      }
    }
  }
  set wires [lsort -unique $wires]
  expect {$wires eq [lsort $planned_supply_wires]} "supply rails and straps $net on $wires, planned [lsort $planned_supply_wires]"
}

# Check signal wires, if any, against the top layer
set high_wires [wires_above $chip $max_routing_layer]
expect {$high_wires == 0} "routing: $high_wires signal wire paths above $max_routing_layer"

# Count the scan ports and the flops
set bits [dict create $scan_in_port {} $scan_out_port {}]
foreach bterm [$chip getBTerms] {
  if {[regexp "^($scan_in_port|$scan_out_port)\\\[(\\d+)\\\]\$" [$bterm getName] -> port bit]} {
    dict lappend bits $port $bit
  }
}
set chains [expr {4 * $planned_slice_chains + [lindex $planned_core_chains 1] + [lindex $planned_hclk_chains 1]}]
set full {}
for {set bit 0} {$bit < $chains} {incr bit} {
  lappend full $bit
}
foreach port [list $scan_in_port $scan_out_port] {
  set found [lsort -integer [dict get $bits $port]]
  expect {$found eq $full} "scan: [llength $found] $port bits, planned 0 to [expr {$chains - 1}]"
}
set scan_flops 0
set plain_flops 0
foreach inst [$chip getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} { incr plain_flops }
}
expect {$plain_flops == $planned_plain_flops} "scan: $plain_flops flops without scan, planned $planned_plain_flops, $scan_flops scan flops"

# Follow each slice's chains through the top
for {set slice 0} {$slice < 4} {incr slice} {
  set name u_slice$slice
  set inst [$chip findInst $name]
  set wrong 0
  for {set chain 0} {$chain < $planned_slice_chains} {incr chain} {
    set bit [expr {$slice * $planned_slice_chains + $chain}]
    set bterm [$chip findBTerm "$scan_in_port\[$bit\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    lassign [trace_chain $net 0] flops end
    set out_net NULL
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm "$scan_out_port\[$chain\]"]
      set out_net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    lassign [trace_chain $out_net 0] out_flops out_end
    if {$end ne "$name/$scan_in_port\[$chain\]" || $out_end ne "$scan_out_port\[$bit\]"} {
      incr wrong
      puts "      $scan_in_port\[$bit\] reaches '$end', $name $scan_out_port\[$chain\] reaches '$out_end'"
    }
  }
  set first [expr {$slice * $planned_slice_chains}]
  expect {$wrong == 0} "scan $name: chains on bits $first to [expr {$first + $planned_slice_chains - 1}], $wrong misrouted"
}

# Trace the top's own chains, each within one clock domain
set domains [dict create core_clk [clock_port_flops core_clk] hclk [clock_port_flops hclk]]
set stitched 0
set top_chains 0
foreach {clock planned} [list core_clk $planned_core_chains hclk $planned_hclk_chains] {
  lassign $planned first count
  set members [dict get $domains $clock]
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set bterm [$chip findBTerm "$scan_in_port\[$bit\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    lassign [trace_chain $net $scan_flops] flops end
    set foreign 0
    foreach flop $flops {
      if {![dict exists $members [$flop getName]]} {
        incr foreign
      }
    }
    incr stitched [llength $flops]
    if {$end eq "$scan_out_port\[$bit\]" && [llength $flops] > 0} {
      incr top_chains
    }
    expect {$end eq "$scan_out_port\[$bit\]" && [llength $flops] > 0 && [llength $flops] <= 512 && $foreign == 0} \
      "scan chain $bit: [llength $flops] flops on $clock, $foreign of another clock, ends at '$end'"
  }
}
set planned_top [expr {[lindex $planned_core_chains 1] + [lindex $planned_hclk_chains 1]}]
expect {$top_chains == $planned_top} "scan: $top_chains chains of the top's own, planned $planned_top"
expect {$stitched == $scan_flops} "scan: $stitched of $scan_flops scan flops on the top's chains"

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
