# Pin track selection

# List the spans that supply wires take on a layer, across y for a horizontal
# layer and across x for a vertical one, in microns
proc supply_spans {layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set horizontal [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$horizontal} {
          lappend spans [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        } else {
          lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

# Spread count pins evenly over the tracks of a layer between start and stop
# (either order, the first pin nearest start), clear of the given spans by
# clearance, in microns
proc spread_tracks {layer_name start stop count spans clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set half_width [expr {double([$layer getWidth]) / $dbu / 2}]
  set low [expr {min($start, $stop)}]
  set high [expr {max($start, $stop)}]
  set order [expr {$start <= $stop ? "-increasing" : "-decreasing"}]

  # Collect the free tracks in range
  set free {}
  foreach position [lsort -integer $order $positions] {
    set at [expr {double($position) / $dbu}]
    if {$at - $half_width < $low || $at + $half_width > $high} continue
    set clear 1
    foreach span $spans {
      if {$at + $half_width + $clearance > [lindex $span 0] && $at - $half_width - $clearance < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $at
    }
  }
  if {[llength $free] < $count} {
    error "only [llength $free] free tracks on $layer_name between $start and $stop for $count pins"
  }

  # Take every n-th of them
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $free [expr {$i * [llength $free] / $count}]]
  }
  puts [format "%d pins on %d of %d free %s tracks from %.3f to %.3f um" $count $count [llength $free] $layer_name $start $stop]
  return $picked
}

# Place one pin on a die edge, centered on the given track
proc place_edge_pin {name layer_name edge along} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $dbu}]
  set length $::pin_length
  switch $edge {
    east  { set location [list [expr {double([$die xMax]) / $dbu - $length / 2}] $along]; set size [list $length $width] }
    west  { set location [list [expr {double([$die xMin]) / $dbu + $length / 2}] $along]; set size [list $length $width] }
    north { set location [list $along [expr {double([$die yMax]) / $dbu - $length / 2}]]; set size [list $width $length] }
    south { set location [list $along [expr {double([$die yMin]) / $dbu + $length / 2}]]; set size [list $width $length] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
}
