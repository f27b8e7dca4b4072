# Slice clock balance

# Read the slices' own insertion, the midpoint of the view's shortest and
# longest clock tree paths, at each corner
proc read_slice_insertion {} {
  set insertion [dict create]
  foreach corner $::timing_corners {
    set handle [open [dict get $::slice_liberty $corner]]
    set text [read $handle]
    close $handle
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> shortest]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> longest]} {
      error "no clock tree paths in [dict get $::slice_liberty $corner]"
    }
    dict set insertion $corner [expr {($shortest + $longest) / 2}]
  }
  return $insertion
}

# Compare, at each corner, the slices' registers (pin plus own insertion)
# with the mean arrival at the column's registers, in ps. Positive means that
# the slices are clocked early.
proc slice_offsets {parasitics insertion} {
  estimate_parasitics $parasitics
  set offsets [dict create]
  foreach corner $::timing_corners {
    set column [expr {[mean_clock_arrival core_clk $corner] / [sta::time_sta_ui 1e-12]}]
    set sum 0.0
    foreach slice $::slice_names {
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins $slice/core_clk] vertices] 0] rise 1]
      set sum [expr {$sum + [dict get $arrival core_clk $corner] * 1e12}]
    }
    set slices [expr {$sum / [llength $::slice_names] + [dict get $insertion $corner]}]
    dict set offsets $corner [expr {$column - $slices}]
    puts [format "%s: column registers %.1f ps, slice registers %.1f ps" $corner $column $slices]
  }
  return $offsets
}

# Name the next free delay buffer of a side
proc next_delay_buffer {prefix} {
  set chip [ord::get_db_block]
  set step 1
  while {[$chip findInst ${prefix}_delay_$step] ne "NULL"} {
    incr step
  }
  return ${prefix}_delay_$step
}

# Balance the slices against the column. Each step puts one more buffer
# ahead of the side that is early at the corner furthest off: on the port net
# beside the strip buffer for the slices, or behind the port buffer for the
# column. A step that leaves the worse corner no closer is taken back.
proc balance_slices {buffer parasitics max_steps} {
  set chip [ord::get_db_block]
  set port_net [[$chip findBTerm core_clk] getNet]
  set port_buffer [$chip findInst clkbuf_core_clk_port]
  set root_net [[$port_buffer findITerm Y] getNet]
  lassign [$port_buffer getLocation] port_x port_y
  lassign [[$chip findInst clkbuf_strip] getLocation] strip_x strip_y
  set insertion [read_slice_insertion]

  set_propagated_clock [all_clocks]
  set offsets [slice_offsets $parasitics $insertion]
  for {set step 1} {$step <= $max_steps} {incr step} {
    set worst 0.0
    foreach value [dict values $offsets] {
      if {abs($value) > abs($worst)} {
        set worst $value
      }
    }
    if {$worst > 0} {
      set name [next_delay_buffer clkbuf_strip]
      set strip_feed {}
      foreach pin [clock_net_loads $port_net] {
        if {[$pin getInst] ne $port_buffer} {
          lappend strip_feed $pin
        }
      }
      insert_clock_buffer $buffer $name $strip_x $strip_y $port_net $strip_feed
    } else {
      set name [next_delay_buffer clkbuf_core_clk]
      insert_clock_buffer $buffer $name $port_x $port_y $root_net [clock_net_loads $root_net]
    }
    set trial [slice_offsets $parasitics $insertion]
    if {[tcl::mathfunc::max {*}[lmap value [dict values $trial] {expr {abs($value)}}]] >= abs($worst)} {
      remove_clock_buffer $name
      break
    }
    set offsets $trial
  }
  return [slice_offsets $parasitics $insertion]
}
