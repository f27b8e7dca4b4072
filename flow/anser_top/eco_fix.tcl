# Top closing ECO on the repaired route
#
# The repair rounds judge slew on the routed parasitics but repair it on
# placement estimates, which read the long routed wires faster than
# extraction: a wire-repair buffer of the scan enable tree drove 25 loads
# over 68 um and left five pins up to 4.2 ps over the 320 ps slew limit
# after the second round's route (build of commit 5f54e94). Their listing
# of violators can also miss a capacitance violator (see violators below).
# This stage splits the loads of each driver with a slew or capacitance
# miss on the routed parasitics: the loads farther from the driver than
# half its farthest load move to a buffer. For a slew miss the buffer
# stands at their centre, so that the long wire carries one pin; for a
# capacitance miss it stands beside the driver, so that the long wire moves
# to the buffer. Scan inputs that flat timing reads short on hold get a
# delay cell ahead of them (flat_hold_pins below). The stage runs in steps
# of one session each:
#   extract  the repaired route's parasitics
#   plan     the splits, placed among the locked cells, and the global
#            route of the touched nets, saved as the round "fix" that
#            flow/anser_top/eco_route.tcl routes in detail
#   measure  the timing, slew and capacitance of the result

source flow/anser_top/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/route.tcl
source flow/anser_top/stage.tcl
set_thread_count $threads

set split_cell BUFx6f_ASAP7_75t_R

# Flat timing of the top signed off from commit 33150dd's build, with each
# slice's netlist and parasitics, read hold short on these scan inputs of the
# top's own chains, whose ports time from a register inside a slice: -15.8,
# -3.9, -1.5 and -0.2 ps at their worst mode and corner, where the top's own
# sign-off met hold. Each gets a delay cell of its own ahead of its pin, as
# the repair rounds give col_ing_data[461].
set flat_hold_pins {
  {u_md_cache.g_set[124].plru_set_q[0]$_DFF_P_/SI}
  {col_ing_data[438]$_DFF_P_/SI}
  {u_md_cache.dirty_q[257]$_DFF_P_/SI}
  {u_order_queue.entry_q[772]$_DFF_P_/SI}
}
set flat_hold_cell HB1xp67_ASAP7_75t_R
set step $::env(ECO_FIX_STEP)

# Load a routed stage at both corners with its extracted parasitics
proc load_routed {stage spef} {
  load_top_stage $stage $::timing_corners
  set ::clock_tree_built 1
  read_top_constraints
  set_propagated_clock [all_clocks]
  set_wire_estimates
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
  apply_dont_use $::dont_use_cells
  estimate_parasitics -placement
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}

# The slew and capacitance violators, as a dict from pin to check, parsed
# from the report of the worst pins of each check. The report's -violators
# form can miss a capacitance violator in this OpenROAD: on the repaired
# route of commit 5f54e94's build it listed none where the worst-pins form
# showed _55563_/Y at 24.00 fF against 23.04 fF, which sign-off failed,
# though it had listed _55300_/Y on an earlier build. A line
# that names a violation but does not parse stops the stage, and a list
# that is full of violators stops it too, since it may have left some out.
set violator_count_limit 1000
proc violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -max_count $::violator_count_limit
  }
  set pins [dict create]
  set counts [dict create slew 0 capacitance 0]
  set check ""
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line in {{max slew} {max capacitance}}} {
      set check [lindex $line 1]
      continue
    }
    if {![regexp {VIOLATED} $line]} continue
    if {$check eq "" || ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "unparsed violator line: $line"
    }
    puts "$check violator: $line"
    dict lappend pins $pin $check
    dict incr counts $check
  }
  dict for {check count} $counts {
    if {$count >= $::violator_count_limit} {
      error "$count $check violators: the list may be cut short"
    }
    puts "$count $check violators"
  }
  return $pins
}

proc report_result {} {
  report_worst_slack -max
  report_worst_slack -min
  set pins [violators]
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] $pins]
}

switch -- $step {
  extract {
    # Extraction drops the router's patches, so this session writes no database
    read_db $build_dir/eco_route.odb
    write_routed_spef eco_route
  }
  plan {
    file delete -force $build_dir/eco_fix_plan.clean
    load_routed eco_route $build_dir/eco_route.spef
    set chip [ord::get_db_block]
    lassign [report_result] setup_worst hold_worst violators

    # Each violator's driver: the pin itself when it drives, else its net's
    # driver. A port-driven net has no cell to split from and stops the stage.
    # A driver over its capacitance limit gets its buffer beside it, so that
    # the long wire moves to the buffer; one whose loads see too slow a slew
    # gets it at the far loads, so that the long wire carries one pin.
    set drivers [dict create]
    set beside [dict create]
    dict for {pin_name checks} $violators {
      set pins [get_pins -quiet $pin_name]
      if {[llength $pins] != 1} {
        error "no single pin $pin_name in the design"
      }
      set iterm [sta::sta_to_db_pin $pins]
      if {$iterm eq "NULL"} {
        error "$pin_name is no cell pin"
      }
      set net [$iterm getNet]
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq "NULL"} {
        error "$pin_name: its net [$net getName] has no driving cell to split its loads from"
      }
      set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      dict set drivers $driver_name $driver
      if {"capacitance" in $checks && $driver eq $iterm} {
        dict set beside $driver_name 1
      }
    }
    # The flat hold pins that have no delay cell ahead of them yet
    set hold_pins {}
    foreach pin_name $flat_hold_pins {
      set pins [get_pins -quiet $pin_name]
      if {[llength $pins] != 1} {
        error "no single flat hold pin $pin_name in the design"
      }
      set iterm [sta::sta_to_db_pin $pins]
      set delayed 0
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $flat_hold_cell} { set delayed 1 }
      }
      if {$delayed} {
        puts "$pin_name has its delay cell"
      } else {
        lappend hold_pins $pin_name
      }
    }
    if {![dict size $drivers] && ![llength $hold_pins]} {
      set handle [open $build_dir/eco_fix_plan.clean w]
      puts $handle "setup $setup_worst, hold $hold_worst, no slew or capacitance violators, every flat hold pin delayed"
      close $handle
      puts "nothing to split or delay"
      exit
    }

    # Note each cell's master and place, and each net's pins
    set before [dict create]
    foreach inst [$chip getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }

    # The one cell that an insertion added, whatever name it was given; its
    # nets join the split nets
    proc take_new_cell {what} {
      set new_cells [lmap inst [$::chip getInsts] {
        if {[dict exists $::before [$inst getName]] || [$inst getName] in $::placed_names} continue
        set inst
      }]
      if {[llength $new_cells] != 1} {
        error "$what: [llength $new_cells] new cells after the insertion"
      }
      set cell [lindex $new_cells 0]
      lappend ::placed_names [$cell getName]
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend ::split_nets [$iterm getNet]
        }
      }
      return $cell
    }

    global_route -start_incremental
    set split_count 0
    set split_nets {}
    set placed_names {}
    dict for {driver_name driver} $drivers {
      lassign [$driver getAvgXY] -> driver_x driver_y
      set loads {}
      foreach iterm [[$driver getNet] getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] -> x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y \
          "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set reach [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 0}]]
      set far [lmap load $loads {if {[lindex $load 0] > $reach / 2.0} {set load} else continue}]
      if {[dict exists $beside $driver_name]} {
        set far_x $driver_x
        set far_y $driver_y
      } else {
        set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
        set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
      }
      set name eco_fix_[incr split_count]
      # The database escapes the brackets of bus names; the timer's names do not
      set far_pins [get_pins -quiet [lmap load $far {string map {\\ {}} [lindex $load 3]}]]
      if {[llength $far_pins] != [llength $far]} {
        error "$driver_name: found [llength $far_pins] of its [llength $far] far loads in the timer"
      }
      insert_buffer -buffer_cell $split_cell -load_pins $far_pins \
        -location [list [expr {$far_x / 1000.0}] [expr {$far_y / 1000.0}]] -buffer_name $name -net_name $name
      set buffer [take_new_cell $driver_name]
      puts [format "%s: %d of %d loads, reaching %.1f um, moved to %s at (%.1f, %.1f)" $driver_name \
        [llength $far] [llength $loads] [expr {$reach / 1000.0}] [$buffer getName] [expr {$far_x / 1000.0}] [expr {$far_y / 1000.0}]]
    }

    # A delay cell beside each flat hold pin, between it and its net. The
    # delay cells are barred from mapping and repair, and freed here.
    unset_dont_use [get_lib_cells */$flat_hold_cell]
    foreach pin_name $hold_pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      lassign [$iterm getAvgXY] -> x y
      set name eco_fix_hold_[incr split_count]
      insert_buffer -buffer_cell $flat_hold_cell -load_pins [get_pins $pin_name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name
      puts "delay cell [[take_new_cell $pin_name] getName] ahead of $pin_name"
    }

    # Legalise the new cells only: every other cell is locked in place
    set added 0
    foreach inst [$chip getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name]} {
        incr added
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    puts "$added cells added"
    detailed_placement
    foreach inst [$chip getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 1]
      }
    }
    check_placement -verbose

    # Drop the wires of the split nets, whose old wires still reach the
    # moved loads; route them globally, and save the guides for the detailed
    # route. The detailed wires of the rest count as usage, so the global
    # route may overflow in the full north band; the detailed route then has
    # to end with no markers.
    set dropped 0
    foreach net [lsort -unique $split_nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
    puts "dropped the wires of $dropped split nets"
    global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/eco_fix_congestion.rpt
    write_guides $build_dir/eco_repair_fix.guide
    save_stage eco_repair_fix
  }
  measure {
    set stage $::env(ECO_FIX_STAGE)
    load_routed $stage $build_dir/$stage.spef
    lassign [report_result] setup_worst hold_worst violators
    set violator_count [dict size $violators]
    set handle [open $build_dir/eco_fix.measure w]
    puts $handle "$stage: setup $setup_worst, hold $hold_worst, slew or capacitance violators $violator_count"
    close $handle
    puts "measured $stage: setup $setup_worst, hold $hold_worst, slew or capacitance violators $violator_count"
  }
  default {
    error "unknown step $step"
  }
}
