# Floorplan check helpers

# Print one result and count misses
proc expect {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::misses
  }
}

# Read one quoted value from the locked limits
proc limit_value {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
    error "$key not found in $file"
  }
  return $value
}

# Count the rows that reach into an instance's halo
proc halo_rows {inst halo_x halo_y} {
  set box [$inst getBBox]
  set keep [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  set intruders 0
  foreach row [$::chip getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [lindex $keep 2] && [$area xMax] > [lindex $keep 0] && [$area yMin] < [lindex $keep 3] && [$area yMax] > [lindex $keep 1]} {
      incr intruders
    }
  }
  return $intruders
}

# Find a pin's edge, layer and center
proc pin_place {bterm} {
  set die [$::chip getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge none
      if {[$box xMax] == [$die xMax]} { set edge east }
      if {[$box xMin] == [$die xMin]} { set edge west }
      if {[$box yMax] == [$die yMax]} { set edge north }
      if {[$box yMin] == [$die yMin]} { set edge south }
      return [list $edge $layer $x $y]
    }
  }
  return [list unplaced none 0 0]
}

# Follow a scan net through buffers to the next scan-in pin of a flop or a
# hardened block, or to a scan-out port. The chains have no inverters of
# their own, so the trace stops at one.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [string match "$::scan_in_port\\\[*" $pin]} {
        lappend found [list block "[$inst getName]/$pin"]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# Follow a chain from a net over at most limit flops, and return its flops
# and where it ends: a scan-out port, a block's scan-in pin or the reason
# that the trace stopped
proc trace_chain {net limit} {
  set flops {}
  while {$net ne "NULL" && [llength $flops] <= $limit} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      return [list $flops "[llength $next] successors after [llength $flops] flops"]
    }
    lassign [lindex $next 0] kind target
    if {$kind ne "flop"} {
      return [list $flops $target]
    }
    lappend flops $target
    set net [[$target findITerm QN] getNet]
  }
  return [list $flops "no end within [llength $flops] flops"]
}

# Count the routed paths of signal nets on layers above a routing layer
proc wires_above {chip layer} {
  set top_level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set count 0
  foreach net [$chip getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while 1 {
      set code [$decoder next]
      if {$code == $odb::dbWireDecoder_END_DECODE} break
      if {$code in $paths && [[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr count
      }
    }
  }
  return $count
}
