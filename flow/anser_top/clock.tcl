# Top clock tree

source flow/anser_top/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/anser_top/stage.tcl
set_thread_count $threads

# Load the placement
load_top_stage place $timing_corners
read_top_constraints
set_wire_estimates
apply_dont_use [concat $dont_use_cells [kit_flavour_cells $restricted_flavours]]
set chip [ord::get_db_block]
set dbu [$chip getDbUnitsPerMicron]

# Estimate clock wires on M5, whose resistance is far below the platform's clock default
set_wire_rc -clock -layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Take the memories and the slices off the clock while the tree is built.
# Left on, the builder puts them on one macro tree with the clock gates,
# which it treats as macros too, and balances that tree against the slices'
# insertion delay: the column's gated flops were then clocked up to 780 ps
# late. The slices' own trees already take 200 to 300 ps, so they are hung
# near the root afterwards.
set memory_clock_pins {clk}
set slice_clock_pins {core_clk}
set memory_clocks [dict create]
set slice_clocks [dict create]
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$master getName] eq $slice_master && $pin in $slice_clock_pins} {
      dict lappend slice_clocks $inst [list $iterm [$iterm getNet]]
    } elseif {[$master getName] ne $slice_master && $pin in $memory_clock_pins} {
      dict lappend memory_clocks $inst [list $iterm [$iterm getNet]]
    } else {
      continue
    }
    $iterm disconnect
  }
}
puts "took the clock pins of [dict size $memory_clocks] memories and [dict size $slice_clocks] slices off the tree"

# Build the tree without dummy loads, which the builder would take from a
# cell that has no layout
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Collect the nets of a tree, below buffers only, that drive flops
proc register_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $cell]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDF* $cell] || [string match DFF* $cell]} {
        set drives_flops 1
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each memory on the register tree by a buffer of its own beside its
# clock pins, fed from the net above the nearest leaf, so that it sees as
# many buffers as the flops. Sharing one leaf would clock the memories late.
set memory_clock_master [[ord::get_db] findMaster $clock_root_buffer]
dict for {memory pins} $memory_clocks {
  lassign [[lindex $pins 0 0] getAvgXY] found pin_x pin_y
  set box [$memory getBBox]
  set clearance [expr {round(1.5 * $dbu)}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $clearance}]
  } else {
    set x [expr {[$box xMax] + $clearance}]
  }

  # Find the leaf whose driver is nearest
  set nearest ""
  set distance inf
  foreach leaf [register_leaf_nets [lindex $pins 0 1]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found driver_x driver_y
      set length [expr {abs($driver_x - $x) + abs($driver_y - $pin_y)}]
      if {$length < $distance} {
        set distance $length
        set nearest $iterm
      }
    }
  }
  if {$nearest eq ""} {
    error "no register leaf found for [$memory getName]"
  }
  set feed [[[$nearest getInst] findITerm A] getNet]

  # Insert the buffer and move the clock pins onto it
  set name "clkbuf_[string map {. _ [ _ ] _ \\ {}} [$memory getName]]"
  set buffer [odb::dbInst_create $chip $memory_clock_master $name]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $chip ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  puts [format "%s: buffer at %.2f %.2f um on %s" [$memory getName] [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}] [$feed getName]]
}

# Hang each slice on the root net by a buffer of its own in the strip under
# its clock pin
dict for {slice pins} $slice_clocks {
  lassign [[lindex $pins 0 0] getAvgXY] found pin_x pin_y
  set y [expr {round(($strip_height - 1.5) * $dbu)}]
  set root [lindex $pins 0 1]
  set name "clkbuf_[$slice getName]"
  set buffer [odb::dbInst_create $chip $memory_clock_master $name]
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $chip ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  puts [format "%s: buffer at %.2f %.2f um on %s" [$slice getName] [expr {double($pin_x) / $dbu}] [expr {double($y) / $dbu}] [$root getName]]
}

# Time the built tree and refit the port budgets to its mean arrival
detailed_placement
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Repair setup with SLVT freed as at placement, then hold at both corners.
# The delay cells are freed for hold repair only. The hold margin covers the
# few picoseconds that the slices' views read better than flat timing.
unset_dont_use [get_lib_cells [kit_flavour_cells $restricted_flavours]]
apply_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100
set delay_cells [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_clock_skew
report_stage clock
save_stage clock
