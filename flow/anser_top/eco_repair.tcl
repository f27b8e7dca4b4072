# Top repair round, placement

source flow/anser_top/setup.tcl
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/anser_top/stage.tcl
set_thread_count $threads

# Margins in ps, the constraints' unit. The repair estimates each net that it
# touches from placement, which reads faster than extraction.
set setup_margin 10
set hold_margin 4
set slew_margin 10
set cap_margin 10

# Input ports that the constraints hold by case analysis
set case_analysis_ports {test_mode scan_en}

# Flat timing of commit a28b7d4's build read the hold of these scan inputs
# worse than the top's own timing (-12.2 ps at SS against -0.6 ps), since
# their input delay counts from a register inside a slice. Each gets a delay
# cell of its own ahead of its pin. A clock uncertainty on the register would
# also pad its functional input, and did so with 103 ps on a trial run.
set flat_hold_pins {{col_ing_data[461]$_DFF_P_/SI}}
set flat_hold_cell HB1xp67_ASAP7_75t_R

# The slice's timing view gives its core_rst_n pin a scalar setup time of
# 257 ps, taken at an ideal input slew. Flat timing of the same build read
# 353 ps from the pin's clock through the slice's own reset buffers, at the
# slew that the top drives, and missed the release by up to 40.3 ps. This
# stage times the pins to the flat figure with a margin, as an output delay
# from each slice's clock pin.
set reset_pin_setup 360

# Each round starts from the last round's route and its extracted
# parasitics, the first from the threshold swaps' route
set round $::env(ECO_ROUND)
if {$round == 1} {
  set input eco
  set input_spef $build_dir/route.spef
} else {
  set input eco_route_[expr {$round - 1}]
  set input_spef $build_dir/$input.spef
}
file delete -force $build_dir/eco_repair_$round.clean

# Load the route at both corners, with the routed parasitics
load_top_stage $input $timing_corners
set chip [ord::get_db_block]
set split_count 0
set hold_count 0
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
set_wire_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
apply_dont_use $dont_use_cells
unset_dont_use [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]

# Estimate every net from placement first, so that the repair can estimate
# the nets that it changes, then read the routed parasitics over them
estimate_parasitics -placement
foreach corner $timing_corners {
  read_spef -corner $corner $input_spef
}

# The stage's own margin on the slices' reset pins
foreach slice $slice_names {
  set_output_delay -clock core_clk -reference_pin [get_pins $slice/core_clk] -max \
    [expr {$reset_pin_setup - 30}] [get_pins $slice/core_rst_n]
}
report_worst_slack -max
report_worst_slack -min
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
puts $violators

# A round that finds nothing to mend marks itself clean and ends the rounds.
# A measuring round, after the last one that repaired, only notes the misses.
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
if {$setup_worst >= 0 && $hold_worst >= 0 && ![regexp {VIOLATED} $violators]} {
  set handle [open $build_dir/eco_repair_$round.clean w]
  puts $handle "setup $setup_worst, hold $hold_worst, no slew or capacitance violators"
  close $handle
  puts "round $round: nothing to mend"
  exit
}
if {[info exists ::env(ECO_MEASURE_ONLY)] && $::env(ECO_MEASURE_ONLY)} {
  set handle [open $build_dir/eco_repair_$round.misses w]
  puts $handle "setup $setup_worst, hold $hold_worst, slew or capacitance violators: [regexp {VIOLATED} $violators]"
  close $handle
  puts "round $round: misses remain, measured only"
  exit
}

# Note each cell's master, place and status, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$chip getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set net_before [dict create]
foreach net [$chip getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set net_before [$net getName] [net_pins $net]
}

# Repair on the routed parasitics. The global router is started, so that it
# can route the changed nets again at the end.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# A port under case analysis has no input buffer, so its net runs from the
# pin along the south strip to every slice, and repair leaves port nets
# alone. Give the slices on each side of such a port a buffer of their own
# beside it, where their slew breaks the limit.
with_output_to_variable slew_report { report_check_types -max_slew -violators }
foreach port [get_ports -quiet $case_analysis_ports] {
  if {![regexp "u_slice\\d/[get_full_name $port]\\s" $slew_report]} continue
  set bterm [$chip findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach side {west east} {
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} continue
      set x [lindex [$iterm getAvgXY] 1]
      if {($side eq "west") == ($x < $port_x)} {
        lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {![llength $loads]} continue
    set offset [expr {$side eq "west" ? -2.0 : 2.0}]
    set location [list [expr {$port_x / 1000.0 + $offset}] [expr {$strip_height / 2}]]
    insert_buffer -buffer_cell $port_buffer -net [get_full_name $port] -load_pins $loads -location $location \
      -buffer_name eco_[get_full_name $port]_$side -net_name eco_[get_full_name $port]_$side
    puts "buffered [get_full_name $port] to [llength $loads] slice pins on its $side side"
  }
}
# Split the loads of a driver that repair leaves over its capacitance limit
# (at the fast corner, where pins load more): the far half of its loads, by
# distance from the driver, gets a buffer beside it
with_output_to_variable cap_report { report_check_types -max_capacitance -violators }
foreach line [split $cap_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> driver_name]} continue
  set driver [sta::sta_to_db_pin [get_pins $driver_name]]
  if {![$driver isOutputSignal]} continue
  lassign [$driver getAvgXY] -> driver_x driver_y
  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] -> x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set loads [lsort -real -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set name eco_split_[incr split_count]
  insert_buffer -buffer_cell $port_buffer -load_pins [get_pins [lmap load $far {lindex $load 1}]] \
    -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] -buffer_name $name -net_name $name
  puts "$driver_name over its capacitance limit: buffered its [llength $far] farthest loads"
}

# Delay cells ahead of the scan inputs that flat timing reads short on hold
foreach pin_name $flat_hold_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set placed 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match eco_hold_* [[$other getInst] getName]]} { set placed 1 }
  }
  if {$placed} {
    puts "$pin_name has its delay cell from an earlier round"
    continue
  }
  lassign [$iterm getAvgXY] -> x y
  set name eco_hold_[incr hold_count]
  insert_buffer -buffer_cell $flat_hold_cell -load_pins [get_pins $pin_name] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name
  puts "delay cell $flat_hold_cell ahead of $pin_name"
}

# No buffer is taken out: on a trial run one removal, judged on the
# placement estimate, left 45 pins in the congested north band over the
# slew limit once routed and extracted
# From the second round on, buffering stops with RSZ-0074: it builds trees
# from global routes that the last detailed route left reaching only some
# of a net's pins. Those rounds size and swap only.
set buffering [expr {$round == 1 ? {} : {-skip_buffering}}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal {*}$buffering
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Legalise the new and changed cells only: every other cell is locked in place
set changed {}
foreach inst [$chip getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master
  if {$master ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
  }
}
puts "[llength $changed] cells added or changed"
detailed_placement
foreach inst [$chip getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
  }
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set moved 0
set touched [dict create]
foreach inst [$chip getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    if {$master eq [[$inst getMaster] getName]} { incr moved }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$chip getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $net_before $name] || [dict get $net_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set dropped 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "$moved unchanged cells moved; dropped the wires of $dropped of [dict size $touched] touched nets"

# Route the touched nets globally and save the guides for the detailed route
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_repair_${round}_congestion.rpt
write_guides $build_dir/eco_repair_$round.guide
save_stage eco_repair_$round
