# Top closing ECO on the repaired route

source flow/anser_top/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/route.tcl
source flow/anser_top/stage.tcl
source flow/anser_top/eco_lib.tcl
set_thread_count $threads

set split_cell BUFx6f_ASAP7_75t_R
set flat_hold_cell HB1xp67_ASAP7_75t_R
set step $::env(ECO_FIX_STEP)

proc report_result {} {
  report_worst_slack -max
  report_worst_slack -min
  set pins [violators]
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] $pins]
}

# Read the flat hold pins, one a line with its slack
proc read_flat_hold_pins {path} {
  if {![file exists $path]} {
    error "no flat hold pin list at $path"
  }
  set handle [open $path]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    lappend pins [lindex [split $line "\t"] 0]
  }
  close $handle
  return [lsort -unique $pins]
}

# The design's worst slack of a delay type, in ps
proc worst_ps {type} {
  return [expr {[sta::worst_slack_cmd $type] * 1e12}]
}

# The masters that may stand in for a cell on a setup path: the same
# function at any drive strength and in any of the flavours, whose pins match
# and which are not barred. Names run FUNCTIONxDRIVE_ASAP7_75t_FLAVOUR.
proc stand_in_masters {master} {
  set name [$master getName]
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $name -> function]} {
    return {}
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set suffixes [lmap flavour $::flavours {dict get $::kit_cell_suffix $flavour}]
  set masters {}
  foreach lib_cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_*] {
    set other [get_name $lib_cell]
    if {$other eq $name || $other in $masters} continue
    if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_(\[A-Z\]+)\$" $other -> suffix] || $suffix ni $suffixes} continue
    if {[llength [lmap pattern $::dont_use_cells {expr {[string match $pattern $other] ? 1 : [continue]}}]]} continue
    set candidate [[ord::get_db] findMaster $other]
    if {$candidate eq "NULL" || [lsort [lmap mterm [$candidate getMTerms] {$mterm getName}]] ne $pins} continue
    lappend masters $other
  }
  return $masters
}

# Size the cells of the paths that miss setup by margin at the slow corner,
# judged on the routed parasitics: each cell on the worst paths takes the
# stand-in master that gains most, either 0.5 ps of worst slack, or 1 ps of
# total negative slack with the worst slack kept, and that leaves hold at
# the fast corner above hold_margin or no worse. The repair rounds judge
# their moves on placement estimates, which read the worst paths about
# 30 ps faster than the extraction of their route. Returns each changed
# cell's new master.
proc size_on_extraction {margin hold_margin passes} {
  set chip [ord::get_db_block]
  set changed [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set names {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {$name ni $names} {
          lappend names $name
        }
      }
    }
    if {![llength $names]} break
    set gained 0
    foreach name $names {
      set inst [$chip findInst $name]
      if {$inst eq "NULL" || [$inst isFixed] || [$inst isBlock] || [$inst isDoNotTouch]} continue
      set master [$inst getMaster]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|HB)} [$master getName]]} continue
      set original [$master getName]
      set worst [worst_ps max]
      set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
      set hold [worst_ps min]
      set best $original
      set best_worst $worst
      set best_total $total
      foreach other [stand_in_masters $master] {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$other] 0]
        set other_worst [worst_ps max]
        set other_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
        set other_hold [worst_ps min]
        if {$other_hold < $hold_margin && $other_hold < $hold} continue
        if {$other_worst > $best_worst + 0.5 || ($other_worst >= $best_worst && $other_total > $best_total + 1.0)} {
          set best $other
          set best_worst $other_worst
          set best_total $other_total
        }
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
      if {$best ne $original} {
        puts [format "%s: %s to %s, worst setup %.1f to %.1f ps, total %.1f to %.1f ps" \
          $name $original $best $worst $best_worst $total $best_total]
        dict set changed $name $best
        incr gained
      }
    }
    puts "pass $pass: $gained of [llength $names] cells changed"
    if {!$gained} break
  }
  return $changed
}

switch -- $step {
  extract {
    # Extraction drops the router's patches, so this session writes no database
    read_db $build_dir/eco_route.odb
    write_verilog $build_dir/eco_route.v
    write_routed_spef eco_route
  }
  plan {
    file delete -force $build_dir/eco_fix_plan.clean
    load_routed eco_route $build_dir/eco_route.spef
    set chip [ord::get_db_block]
    lassign [report_result] setup_worst hold_worst violators
    set drivers [violator_drivers $violators]

    # The flat hold pins that have no delay cell ahead of them yet
    set hold_pins {}
    foreach pin_name [read_flat_hold_pins $build_dir/eco_fix_hold_pins.tsv] {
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
    # Cells on setup paths are sized below where the worst slack is under
    # this margin, in ps
    set size_margin 5
    if {$setup_worst * 1e12 >= $size_margin && ![dict size $drivers] && ![llength $hold_pins]} {
      set handle [open $build_dir/eco_fix_plan.clean w]
      puts $handle "setup $setup_worst, hold $hold_worst, no slew or capacitance violators, no flat hold pin to delay"
      close $handle
      puts "nothing to size, split or delay"
      exit
    }
    set cells_before [note_cells]
    set nets_before [note_nets]

    # Split the violators' loads
    global_route -start_incremental
    set split_count 0
    dict for {driver_name entry} $drivers {
      lassign $entry driver beside
      split_loads $driver_name $driver $beside $split_cell eco_fix_[incr split_count]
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
      puts "delay cell $name ahead of $pin_name"
    }

    # Size the cells of the paths that still miss setup, last, since buffer
    # insertion after a cell's master has changed stops (EST-0104)
    set sized [size_on_extraction $size_margin 4 4]
    puts "[dict size $sized] cells sized"

    # Legalise the new cells, drop the wires of the nets they touch, route
    # those globally and save the guides for the detailed route. The
    # detailed wires of the rest count as usage, so the global route may
    # overflow in the full north band; the detailed route then has to end
    # with no markers.
    legalise_changed $cells_before
    drop_touched_wires $cells_before $nets_before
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
