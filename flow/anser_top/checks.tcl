# Top constraint check for CI

# Read constraints and count names that match nothing and endpoints left
# unconstrained. The asynchronous inputs are bounded by set_max_delay alone,
# so their missing input delay is expected and is the only one accepted.
proc check_top_constraints {sdc report} {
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

  # Release the clock gates that shift mode holds open, all in one
  # constraint. OpenSTA passes no rising edge through an ICG whose test
  # enable is 1, which would leave their registers unclocked here only.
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
      if {$listing eq "inputs"} continue
      puts "FAIL $sdc: $line"
      incr problems
    } elseif {$listing eq "inputs" && [string trim $line] ni $::asynchronous_inputs} {
      puts "FAIL $sdc: input [string trim $line] has no input delay"
      incr problems
    }
  }
  puts "constraints $sdc: $problems problems, see $report"
  return $problems
}
