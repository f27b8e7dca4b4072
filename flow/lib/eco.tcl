# Threshold-swap ECO

# Choose threshold swaps on a routed database whose extracted parasitics are
# read, and write one line a swapped cell. A swap keeps the cell's outline and
# pins, so that no wire has to be routed again. This session's global router
# drops the wires of every net on a swapped cell, so its database must not be
# saved.
proc plan_threshold_swaps {swap_file setup_margin} {
  set chip [ord::get_db_block]
  report_worst_slack -max
  report_worst_slack -min

  # Note each cell's master and outline
  global_route -start_incremental
  set outlines [dict create]
  foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    dict set outlines [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
  }

  # Hold the delay cells. The swap would trade them for plain buffers of
  # another size and so undo the hold repair.
  set delay_cells [get_cells -quiet -filter "ref_name =~ HB*"]
  set_dont_touch $delay_cells
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
  unset_dont_touch $delay_cells

  # Swap the drivers of nets over the slew limit to their fastest flavour
  with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set swapped_drivers 0
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master_name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_[LR]$} $master_name _ASAP7_75t_SL fast_name]} continue
      set fast_master [[ord::get_db] findMaster $fast_name]
      if {$fast_master eq "NULL"} continue
      $inst swapMaster $fast_master
      puts "swapped [$inst getName] from $master_name to $fast_name for slew"
      incr swapped_drivers
    }
  }
  puts "swapped $swapped_drivers drivers for slew"

  # Check that every swap kept its cell's outline
  set swaps {}
  foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    lassign [dict get $outlines [$inst getName]] old_name old_width old_height
    if {$old_name eq [$master getName]} continue
    if {$old_width != [$master getWidth] || $old_height != [$master getHeight]} {
      error "[$inst getName] changed outline from $old_name to [$master getName]"
    }
    lappend swaps [list [$inst getName] [$master getName]]
  }
  puts "[llength $swaps] cells changed flavour, all with their outlines"
  report_check_types -max_slew -violators
  report_worst_slack -max
  report_worst_slack -min

  # Write the swaps
  set handle [open $swap_file.partial w]
  foreach swap $swaps {
    puts $handle $swap
  }
  close $handle
  file rename -force $swap_file.partial $swap_file
}

# Apply the swaps that plan_threshold_swaps wrote, on a database read alone
proc apply_threshold_swaps {swap_file} {
  set chip [ord::get_db_block]
  set handle [open $swap_file]
  set swaps [split [string trim [read $handle]] "\n"]
  close $handle
  foreach swap $swaps {
    if {$swap eq ""} continue
    lassign $swap name master_name
    set inst [$chip findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "cannot swap $name to $master_name"
    }
    $inst swapMaster $master
  }
  puts "swapped [llength $swaps] cells"
}
