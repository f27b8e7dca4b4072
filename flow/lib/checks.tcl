# Stage checks for CI

# Read constraints and count names that match nothing and endpoints left
# unconstrained. Inputs bounded by set_max_delay alone, such as asynchronous
# resets, may be listed to have no input delay.
proc check_constraints {sdc report {undelayed_inputs {}}} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  set problems 0
  if {$failed} {
    puts "FAIL $sdc does not read: $message"
    incr problems
  }
  foreach line [split $text "\n"] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
      puts "FAIL $sdc: $line"
      incr problems
    }
  }

  # OpenSTA passes no rising edge through an ICG whose test enable is held at
  # 1, which leaves every register behind it unclocked in shift mode. Release
  # those pins for this check only, so that it sees what sign-off times.
  set held {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set test_enable [get_pins -of_objects $gate -filter "name == SE"]
    if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
      lappend held $test_enable
    }
  }
  if {[llength $held]} {
    suppress_message STA 1521
    set_case_analysis 0 $held
    puts "note: [llength $held] clock gates held open by their test enable are released for this check"
  }

  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks > $report
  set handle [open $report]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set listing ""
  foreach line $lines {
    if {[string match {Warning*} $line]} {
      set listing [expr {[string match {*missing set_input_delay*} $line] ? "inputs" : "other"}]
      if {$listing eq "inputs" && [llength $undelayed_inputs]} continue
      puts "FAIL $sdc: $line"
      incr problems
    } elseif {$listing eq "inputs" && [string trim $line] ni $undelayed_inputs} {
      puts "FAIL $sdc: input [string trim $line] has no input delay"
      incr problems
    }
  }
  puts "constraints $sdc: $problems problems, see $report"
  return $problems
}

# Hold every macro to a legal placement: fixed, inside the core, on the grid,
# unrotated, clear of rows and of other macros
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set problems 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "outside the core"
    }
    foreach edge $edges {
      if {$edge % $grid} {
        lappend faults "off the manufacturing grid"
        break
      }
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "rotated [$inst getOrient]"
    }
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
        lappend faults "over row [$row getName]"
        break
      }
    }
    foreach other $boxes {
      lassign $other other_name low_x low_y high_x high_y
      if {$low_x < [$box xMax] && $high_x > [$box xMin] && $low_y < [$box yMax] && $high_y > [$box yMin]} {
        lappend faults "overlaps $other_name"
      }
    }
    lappend boxes [list $name {*}$edges]
    if {[llength $faults]} {
      puts "FAIL macro $name: [join $faults {, }]"
      incr problems
    }
  }
  puts "macros: [llength $boxes] checked, $problems illegal"
  return $problems
}

# Hold every supply pin to its net and each supply net to one connected grid.
# Before legalization cells are off the rails, so only the grid itself is traced.
proc check_supplies {legal} {
  set block [ord::get_db_block]
  set problems 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr problems
        if {$problems <= 10} {
          puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set scope [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$scope} message]} {
      puts "FAIL supply net [$net getName]: $message"
      incr problems
    }
  }
  puts "supplies: $problems problems"
  return $problems
}
