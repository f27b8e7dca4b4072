# Feedthrough repeaters of the slice

# The cells of a feedthrough wire from its input pin, and the output pin
# that ends it ("" where the wire ends elsewhere)
proc feedthrough_chain {bterm} {
  set cells {}
  set net [$bterm getNet]
  set end ""
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      foreach load [$net getBTerms] {
        if {[$load getIoType] eq "OUTPUT" && ![llength $loads]} {
          set end $load
        }
      }
      break
    }
    set inst [[lindex $loads 0] getInst]
    lappend cells $inst
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list $cells $end]
}

# The feedthrough wires of the slice: input pin, bus, cells and output pin
proc feedthrough_wires {} {
  set wires {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^ft[co]_(ing|egr)} [$bterm getName] -> bus]} continue
    lassign [feedthrough_chain $bterm] cells end
    if {![llength $cells] || $end eq ""} {
      error "feedthrough [$bterm getName] does not reach an output pin through repeaters alone"
    }
    lappend wires [list $bterm $bus $cells $end]
  }
  if {![llength $wires]} {
    error "no feedthrough wires found"
  }
  return $wires
}

# Centre of a pin, in database units
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first cell site past the raw column: the westmost row start that is not
# the core's own edge
proc row_start_past_raw_column {} {
  set block [ord::get_db_block]
  set edge [[$block getCoreArea] xMin]
  set past ""
  foreach row [$block getRows] {
    set x0 [[$row getBBox] xMin]
    if {$x0 > $edge && ($past eq "" || $x0 < $past)} {
      set past $x0
    }
  }
  if {$past eq ""} {
    error "no row starts past the raw column"
  }
  return $past
}

# Place each wire's first cell nearest its input pin and its last cell
# nearest its output pin, on free sites of rows that lie inside the wire's
# band by margin microns, and fix them there. The placer sees equal wire
# length anywhere between the pins and left end buffers up to 66 um in, and
# legalisation pushed crowded band rows' buffers out of the band. bands maps
# ing and egr to the band's {low high} in microns.
proc place_feedthrough_repeaters {bands margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin * $dbu)}]

  # Join the supplies of the port buffers first: global_connect skips a cell
  # marked do-not-touch (ODB-0383)
  global_connect

  # Rows inside each band, and the spans that fixed cells take in them
  set rows [dict create ing {} egr {}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {bus band} $bands {
      lassign $band low high
      if {[$box yMin] >= round($low * $dbu) + $margin && [$box yMax] <= round($high * $dbu) - $margin} {
        dict lappend rows $bus [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSpacing]]
      }
    }
  }
  dict for {bus list} $rows {
    if {![llength $list]} {
      error "no row lies inside the $bus band by the margin"
    }
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    dict for {bus list} $rows {
      foreach row $list {
        lassign $row x0 y0 x1 y1
        if {[$box yMax] > $y0 && [$box yMin] < $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
          dict lappend taken "$x0 $y0" [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  # Each wire's first and last cell, with the pin it stands beside
  set jobs {}
  foreach wire [feedthrough_wires] {
    lassign $wire bterm bus cells end
    lappend jobs [list [lindex $cells 0] $bus {*}[pin_centre $bterm]]
    if {[llength $cells] > 1} {
      lappend jobs [list [lindex $cells end] $bus {*}[pin_centre $end]]
    }
  }
  set jobs [lsort -integer -index 3 [lsort -integer -index 2 $jobs]]

  # Take for each cell the free site nearest its pin: the fewest sites in
  # from the row's end at the pin, or from the first site past the raw column
  # where the macros take that end, and the fewest rows off the pin. A row
  # cut short by the compressed column's halo counts from the raw column too.
  set past_raw [row_start_past_raw_column]
  set worst 0
  foreach job $jobs {
    lassign $job inst bus pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row [dict get $rows $bus] {
      lassign $row x0 y0 x1 y1 orient site
      set spans [lsort -integer -index 0 [expr {[dict exists $taken "$x0 $y0"] ? [dict get $taken "$x0 $y0"] : {}}]]
      set west [expr {abs($pin_x - $x0) <= abs($pin_x - $x1)}]
      if {$west} {
        set x $x0
        foreach span $spans {
          lassign $span a b
          if {$a < $x + $width && $b > $x} {
            set x [expr {$x0 + (($b - $x0 + $site - 1) / $site) * $site}]
          }
        }
      } else {
        set x [expr {$x0 + (($x1 - $width - $x0) / $site) * $site}]
        foreach span [lreverse $spans] {
          lassign $span a b
          if {$a < $x + $width && $b > $x} {
            set x [expr {$x0 + (($a - $width - $x0) / $site) * $site}]
          }
        }
      }
      if {$x < $x0 || $x + $width > $x1} continue
      set depth [expr {$west ? $x - min($x0, $past_raw) : $x1 - $x - $width}]
      set cost [expr {$depth + abs(($y0 + $y1) / 2 - $pin_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y0 $x0 $orient]
      }
    }
    if {$best eq ""} {
      error "no free site in the $bus band for [$inst getName]"
    }
    lassign $best cost x y row_x0 orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    dict lappend taken "$row_x0 $y" [list $x [expr {$x + $width}]]
    set worst [expr {max($worst, $cost)}]
  }

  # Keep the repair steps off the wires: no buffer, resize or removal
  foreach wire [feedthrough_wires] {
    lassign $wire bterm bus cells end
    foreach inst $cells {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          $net setDoNotTouch 1
        }
      }
    }
  }
  puts [format "fixed %d feedthrough repeaters at the free site nearest their pins, at most %.2f um in and across rows" \
    [llength $jobs] [expr {double($worst) / $dbu}]]
}

# Fail on any feedthrough cell that does not stand wholly in its band, or
# whose supply pins are not joined
proc check_feedthrough_bands {bands} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outside {}
  set unjoined {}
  set count 0
  foreach wire [feedthrough_wires] {
    lassign $wire bterm bus cells end
    lassign [dict get $bands $bus] low high
    foreach inst $cells {
      incr count
      set box [$inst getBBox]
      if {[$box yMin] < round($low * $dbu) || [$box yMax] > round($high * $dbu)} {
        lappend outside [format "%s at y %.3f to %.3f um" [$inst getName] [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          lappend unjoined [$iterm getName]
        }
      }
    }
  }
  if {[llength $outside]} {
    error "[llength $outside] of $count feedthrough cells outside their bands: [join [lrange $outside 0 9] {, }]"
  }
  if {[llength $unjoined]} {
    error "[llength $unjoined] supply pins of feedthrough cells joined to no net: [join [lrange $unjoined 0 9] {, }]"
  }
  puts "all $count feedthrough cells inside their bands, supplies joined"
}

# Remove the repeater strips' placement blockages once global placement has
# kept them thin. The legaliser takes a blockage of partial density as a hard
# one: on the clean build of commit a5cf432 the strips held no cell at all,
# and the feedthrough buffers that global placement had put in the east
# strips were pushed past the strips' ends, out of the band.
proc release_repeater_strips {} {
  set block [ord::get_db_block]
  set removed 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  if {!$removed} {
    error "no repeater strip blockage to remove"
  }
  puts "removed $removed repeater strip blockages after global placement"
}
