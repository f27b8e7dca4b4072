# Flat timing of the top and its slices

set script_name "flat timing"
source scripts/script_lib.tcl

# Take a file, or the corner's file in a folder (SS.spef or FF.spef, as sign-off writes them)
proc corner_file {path corner} {
  if {[file isdirectory $path]} {
    set path [file join $path [dict get {slow SS fast FF} $corner].spef]
  }
  return [require_file $path]
}

# Tell a timed value from an empty or infinite one
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# read the run's settings
set corner [require_env CORNER]
set mode [require_env MODE]
if {$corner ni {slow fast}} { fail "CORNER must be slow or fast, not $corner" }
if {$mode ni {func shift}} { fail "MODE must be func or shift, not $mode" }
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
if {$parasitics ni {extracted estimated none}} { fail "PARASITICS must be extracted, estimated or none" }
set max_unannotated [expr {[info exists ::env(MAX_UNANNOTATED)] ? $::env(MAX_UNANNOTATED) : 0}]
set out [file join [require_env OUT] $mode $corner]
file mkdir $out
set slice_netlist [require_file [require_env SLICE_NETLIST]]
set top_netlist [require_file [require_env TOP_NETLIST]]
if {$parasitics ne "none"} {
  set slice_spef [corner_file [require_env SLICE_SPEF] $corner]
  set top_spef [corner_file [require_env TOP_SPEF] $corner]
}
set sdc [require_file [dict get {func constraints/anser_top.sdc shift constraints/anser_top_shift.sdc} $mode]]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
puts "flat timing: mode $mode, corner $corner, parasitics $parasitics, reports in $out"
set started [clock seconds]

# read the corner's cells and the memories' typical views
source flow/lib/kit.tcl
set flavours {LVT RVT SLVT}
set memories {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram_256x128}
define_corners $corner
foreach file [concat [kit_cell_liberty $corner $flavours] [kit_macro_liberty $memories]] {
  read_liberty -corner $corner [require_file $file]
}

# read both levels and link the top
read_verilog $slice_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set linked [link_design anser_top]
set link_log [sta::redirect_string_end]
if {!$linked} { fail "link_design anser_top failed\n$link_log" }

# Accept black boxes only for the physical-only cells, which have no timing view.
set physical_only {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
foreach line [split [string trim $link_log] "\n"] {
  if {[regexp {module (\S+) not found} $line -> module]} {
    set known 0
    foreach pattern $physical_only { if {[string match $pattern $module]} { set known 1 } }
    if {$known} continue
  }
  fail "link: $line"
}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    fail "$slice is not a hierarchical instance of the slice netlist"
  }
}
puts "linked anser_top, [llength [get_cells -hierarchical *]] leaf and hierarchical instances"

# Read the top's parasitics, then each slice's under its instance path. The
# order matters: OpenSTA joins a slice's port nets to the top net outside each
# pin only when the top net is already annotated.
proc read_parasitics {} {
  if {$::parasitics eq "none"} return
  sta::redirect_string_begin
  read_spef $::top_spef
  set messages [sta::redirect_string_end]
  check_spef_messages $::top_spef "" $messages
  foreach slice $::slices {
    sta::redirect_string_begin
    read_spef -path $slice $::slice_spef
    set messages [sta::redirect_string_end]
    check_spef_messages $::slice_spef $slice $messages
  }
  puts "read $::top_spef, and $::slice_spef for [llength $::slices] slices"
}

# Stop on any parasitics message but one: a slice port that is left open at
# the top (the outer slices' feedthrough outputs) has no net to join.
proc check_spef_messages {file slice messages} {
  set open 0
  foreach line [split [string trim $messages] "\n"] {
    if {$line eq ""} continue
    if {$slice ne "" && [regexp {^Warning 1655: .* (\S+) not connected to net (\S+)\.$} $line -> port net]
        && $net eq "$slice/$port"} {
      set pin [sta::find_pin $slice/$port]
      if {$pin ne "NULL" && $pin ne "" && [$pin net] eq "NULL"} {
        incr open
        continue
      }
    }
    fail "reading $file[expr {$slice eq "" ? "" : " for $slice"}]: $line"
  }
  if {$open} { puts "$slice: $open open ports have no top net to join" }
}
read_parasitics

# Mark the clock tree as built, so that the top's port budgets count from the
# mean clock arrival at the registers, as in sign-off. Note that this mean
# also covers the slices' flops, which sign-off of the top alone sees only
# through the slice's timing view.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose SE pin is held at
# 1, so in shift mode most flops would go untimed. Move the scan enable's
# case analysis from the port to the scan flops' own SE pins instead, which
# leaves the clock gates' SE pins free. The chosen reference register of the
# top's port budgets stays as the constraints found it.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach cell [all_registers -cells] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      lappend scan_enables [sta::find_pin [get_full_name $cell]/SE]
    }
  }
  set_case_analysis 1 $scan_enables
  puts "scan enable held at 1 on [llength $scan_enables] scan flops, clock gates left free"
}

# Read all parasitics again, because set_load in the constraints is timed
# wrongly until they are. The slices follow the top again, because reading
# the top alone drops the joined port nets.
read_parasitics

# The slice constraints are not read here, so the slice memories get their
# 10% derate for a typical-only view again.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Restate the specification's uncertainties on every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# check the parasitic annotation
if {$parasitics ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set file [open $out/annotation.rpt w]
  puts $file $annotation
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed_drivers]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> listed_partial]} {
    fail "report_parasitic_annotation gave no count of unannotated drivers"
  }

  # Count the drivers with loads. Unused input ports (AHB write data bits)
  # drive no net and have nothing to annotate.
  set unannotated 0
  set unloaded 0
  set section none
  foreach line [split $annotation "\n"] {
    if {[string match "Found * partially unannotated*" $line]} { set section partial; continue }
    if {[string match "Found * unannotated*" $line]} { set section full; continue }
    if {$section eq "partial" && [regexp {^  \S} $line]} { incr unannotated; continue }
    if {$section ne "full" || ![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { fail "unannotated driver $name not found" }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_leaf] && [$other is_load]} { incr loads }
    }
    $pins finish
    if {$loads} { incr unannotated } else { incr unloaded }
  }
  puts "unannotated: $listed_drivers drivers ($unloaded without loads), $listed_partial partially, $unannotated loaded pins in all (at most $max_unannotated allowed)"
  if {$unannotated > $max_unannotated} {
    fail "$unannotated unannotated driver or load pins, see $out/annotation.rpt"
  }
}

# The checks by corner: setup at the slow corner, hold at both
set delays [dict get {slow {max min} fast {min}} $corner]
set check_name {max setup min hold}

# Write one section, and stop if its report is missing or empty
proc write_section {name text} {
  set path $::out/$name.rpt
  set file [open $path w]
  puts $file "# $name, mode $::mode, corner $::corner, parasitics $::parasitics"
  puts $file $text
  close $file
  if {[string trim $text] eq ""} { fail "section $name is empty" }
  puts "wrote $path"
}

proc report_text {args} {
  sta::redirect_string_begin
  report_checks {*}$args
  return [sta::redirect_string_end]
}

# The worst path of a search as slack, start and end, or an empty list
proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  return [list [format %.1f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set summary {}
lappend summary "mode $mode, corner $corner, parasitics $parasitics"

# List the flops that no clock reaches, which no check here covers
set register_clock_pins {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {![string match *DFF* $cell] && ![string match SDF* $cell]} continue
  lappend register_clock_pins $pin
  if {![finite [get_property $pin arrival_max_rise]]} {
    lappend unclocked [get_full_name $pin]
  }
}
set file [open $out/unclocked.rpt w]
puts $file [join $unclocked "\n"]
close $file
lappend summary "flops: [llength $register_clock_pins], of which [llength $unclocked] have no clock (listed in unclocked.rpt)"
if {$parasitics ne "extracted"} {
  lappend summary "TRIAL: this run has no extracted parasitics ($parasitics), so its figures are not sign-off figures"
}
lappend summary "mean core_clk arrival at the registers: [format %.1f [mean_clock_arrival core_clk]] ps"

# report the worst path of every path group
foreach delay $delays {
  set check [dict get $check_name $delay]
  write_section ${check}_groups [report_text -path_delay $delay -group_path_count 1 -format end]
  write_section ${check}_paths [report_text -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {input_pin slew cap} -digits 1]
  set worst [worst_path -path_delay $delay]
  if {![llength $worst]} { fail "no $check path found" }
  lappend summary [format "worst %-5s %8s ps  %s -> %s" $check {*}$worst]
}

# List every endpoint of the top's own cells whose hold slack is under
# HOLD_LIST_MARGIN ps, for the closing ECO's delay cells
if {[info exists ::env(HOLD_LIST_MARGIN)] && [lsearch $delays min] >= 0} {
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_LIST_MARGIN) -sort_by_slack]
  set listed 0
  set file [open $out/hold_pins.tsv w]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    if {[string match u_slice* $pin]} continue
    puts $file "$pin\t[format %.2f [get_property $end slack]]"
    incr listed
  }
  close $file
  lappend summary "top endpoints under $::env(HOLD_LIST_MARGIN) ps of hold slack: $listed (hold_pins.tsv)"
}

# Name the slice port groups, as the slice's port budgets name them
set port_groups {
  in  ing             {ing_valid ing_data[*]}
  in  egr_credit      {egr_credit}
  in  ftc_ing         {ftc_ing_valid ftc_ing_data[*]}
  in  fto_ing_credit  {fto_ing_credit}
  in  fto_egr         {fto_egr_valid fto_egr_last fto_egr_raw fto_egr_bytes[*] fto_egr_data[*]}
  in  ftc_egr_credit  {ftc_egr_credit}
  in  core_rst_n      {core_rst_n}
  in  cfg             {cfg_compress_en}
  in  scan_en         {scan_en test_mode}
  in  scan            {scan_in[*]}
  out egr             {egr_valid egr_last egr_raw egr_bytes[*] egr_data[*]}
  out ing_credit      {ing_credit}
  out fto_ing         {fto_ing_valid fto_ing_data[*]}
  out ftc_ing_credit  {ftc_ing_credit}
  out ftc_egr         {ftc_egr_valid ftc_egr_last ftc_egr_raw ftc_egr_bytes[*] ftc_egr_data[*]}
  out fto_egr_credit  {fto_egr_credit}
  out scan_out        {scan_out[*]}
}

proc slice_pins {slice patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $slice/$pattern]
    if {![llength $found]} { fail "no pin $slice/$pattern" }
    lappend pins {*}$found
  }
  return $pins
}

# The leaf pins just inside a slice pin: the loads of an input, the driver of an output
proc inside_pins {pin direction} {
  set slice [get_name [$pin instance]]
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] || ![string match $slice/* [get_full_name $other]]} continue
    if {($direction eq "in" && [$other is_load]) || ($direction eq "out" && [$other is_driver])} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

# Take the mean clock arrival at each slice's flops, midway between early and late
set period [get_property [get_clocks core_clk] period]
foreach slice $slices {
  set total 0.0
  set count 0
  foreach pin $register_clock_pins {
    if {![string match $slice/* [get_full_name $pin]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} continue
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} { fail "no clocked flop found in $slice" }
  dict set slice_latency $slice [expr {$total / $count}]
  lappend summary [format "%s: mean clock arrival at %d flops %.1f ps" $slice $count [dict get $slice_latency $slice]]
}

# Tabulate arrival, required time and slack just inside every slice pin.
# Required times are arrival plus slack, per edge. Take them with clock
# reconvergence pessimism removal off: a pin's required time can keep the
# credit of another path into the same register (36 ps from the core reset
# into the dispatcher's credit flops), and off it can only read tighter.
set sta_crpr_enabled 0
set table [open $out/slice_pins.tsv w]
puts $table [join {mode corner period_ps slice latency_ps direction group pin arrival_max required_max slack_max arrival_min required_min slack_min} "\t"]
foreach slice $slices {
  foreach {direction group patterns} $port_groups {
    foreach pin [slice_pins $slice $patterns] {
      set row [list $mode $corner $period $slice [format %.2f [dict get $slice_latency $slice]] $direction $group [get_full_name $pin]]
      set values {}
      foreach delay {max min} {
        set arrival {}
        set required {}
        set slack {}
        foreach leaf [inside_pins $pin $direction] {
          foreach edge {rise fall} {
            set time [get_property $leaf arrival_${delay}_$edge]
            set margin [get_property $leaf slack_${delay}_$edge]
            if {![finite $time] || ![finite $margin]} continue
            set need [expr {$delay eq "max" ? $time + $margin : $time - $margin}]
            if {$delay eq "max"} {
              if {$arrival eq "" || $time > $arrival} { set arrival $time }
              if {$required eq "" || $need < $required} { set required $need }
            } else {
              if {$arrival eq "" || $time < $arrival} { set arrival $time }
              if {$required eq "" || $need > $required} { set required $need }
            }
            if {$slack eq "" || $margin < $slack} { set slack $margin }
          }
        }
        lappend values {*}[lmap value [list $arrival $required $slack] { expr {$value eq "" ? "-" : [format %.2f $value]} }]
      }
      puts $table [join [concat $row $values] "\t"]
    }
  }
}
close $table
set sta_crpr_enabled 1
puts "wrote $out/slice_pins.tsv"

# Tabulate the slew at each slice input, at its top driver and just inside
# the pin, for the slice's own input transitions
set group_slew {}
set table [open $out/slice_slews.tsv w]
puts $table [join {mode corner slice group pin driver driver_slew_max load_slew_max load_slew_min} "\t"]
foreach slice $slices {
  foreach {direction group patterns} $port_groups {
    if {$direction ne "in"} continue
    foreach pin [slice_pins $slice $patterns] {
      set driver -
      set driver_slew -
      set net [$pin net]
      if {$net ne "NULL"} {
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
          set other [$pins next]
          if {[$other is_leaf] && [$other is_driver]} {
            set driver [get_full_name $other]
            set driver_slew [format %.2f [get_property $other slew_max]]
          }
        }
        $pins finish
      }
      set slew_max {}
      set slew_min {}
      foreach leaf [inside_pins $pin in] {
        set high [get_property $leaf slew_max]
        set low [get_property $leaf slew_min]
        if {![finite $high] || ![finite $low]} continue
        if {$slew_max eq "" || $high > $slew_max} { set slew_max $high }
        if {$slew_min eq "" || $low < $slew_min} { set slew_min $low }
      }
      # A pin held constant by case analysis carries no slew
      if {$slew_max eq ""} {
        puts $table [join [list $mode $corner $slice $group [get_full_name $pin] $driver $driver_slew - -] "\t"]
        continue
      }
      puts $table [join [list $mode $corner $slice $group [get_full_name $pin] $driver $driver_slew \
        [format %.2f $slew_max] [format %.2f $slew_min]] "\t"]
      set key $group
      if {![dict exists $group_slew $key] || $slew_max > [lindex [dict get $group_slew $key] 0]} {
        dict set group_slew $key [list $slew_max [get_full_name $pin]]
      }
    }
  }
}
close $table
foreach {group worst} $group_slew {
  lappend summary [format "slew into slices %-15s %7.1f ps at %s" $group {*}$worst]
}
puts "wrote $out/slice_slews.tsv"

# report the worst paths into and out of each slice
set port_text {}
foreach slice $slices {
  set inputs {}
  set outputs {}
  foreach {direction group patterns} $port_groups {
    lappend [expr {$direction eq "in" ? "inputs" : "outputs"}] {*}[slice_pins $slice $patterns]
  }
  foreach delay $delays {
    set check [dict get $check_name $delay]
    foreach {side pins} [list into $inputs out_of $outputs] {
      set worst [worst_path -path_delay $delay -through $pins]
      set line [expr {[llength $worst] ? [format "%-5s %-6s %-8s %8s ps  %s -> %s" $check $side $slice {*}$worst] : [format "%-5s %-6s %-8s no constrained path" $check $side $slice]}]
      lappend summary $line
      append port_text "$line\n"
      append port_text [report_text -path_delay $delay -through $pins -format full_clock_expanded -fields {input_pin} -digits 1]
    }
  }
}
write_section slice_ports $port_text

# Report the outer slices' buses, which cross the inner slices' feedthroughs.
# Each bus is named by its inner slice's pins on the column side.
set feedthroughs {
  u_slice0 u_slice1 ingress        {ftc_ing_valid ftc_ing_data[*]}
  u_slice0 u_slice1 ingress_credit {ftc_ing_credit}
  u_slice0 u_slice1 egress         {ftc_egr_valid ftc_egr_last ftc_egr_raw ftc_egr_bytes[*] ftc_egr_data[*]}
  u_slice0 u_slice1 egress_credit  {ftc_egr_credit}
  u_slice3 u_slice2 ingress        {ftc_ing_valid ftc_ing_data[*]}
  u_slice3 u_slice2 ingress_credit {ftc_ing_credit}
  u_slice3 u_slice2 egress         {ftc_egr_valid ftc_egr_last ftc_egr_raw ftc_egr_bytes[*] ftc_egr_data[*]}
  u_slice3 u_slice2 egress_credit  {ftc_egr_credit}
}
set feedthrough_text {}
foreach {outer inner bus patterns} $feedthroughs {
  set pins [slice_pins $inner $patterns]
  foreach delay $delays {
    set check [dict get $check_name $delay]
    set worst [worst_path -path_delay $delay -through $pins]
    if {![llength $worst]} { fail "no $check path on the $bus bus of $outer through $inner" }
    set line [format "%-5s %-8s %-15s via %-8s %8s ps  %s -> %s" $check $outer $bus $inner {*}$worst]
    lappend summary $line
    append feedthrough_text "$line\n"
    append feedthrough_text [report_text -path_delay $delay -through $pins -format full_clock_expanded -fields {input_pin slew cap} -digits 1]
  }
}

# The outer slices' own feedthroughs carry no bus: their inputs are tied off
# and their outputs open. Any path found through them is reported.
foreach outer {u_slice0 u_slice3} {
  set pins [slice_pins $outer {ftc_ing_valid ftc_ing_data[*] fto_ing_credit fto_egr_valid fto_egr_last fto_egr_raw fto_egr_bytes[*] fto_egr_data[*] ftc_egr_credit}]
  foreach delay $delays {
    set check [dict get $check_name $delay]
    set worst [worst_path -path_delay $delay -through $pins]
    set line [expr {[llength $worst] ? [format "%-5s %-8s own feedthroughs %8s ps  %s -> %s" $check $outer {*}$worst] : [format "%-5s %-8s own feedthroughs: no constrained path" $check $outer]}]
    lappend summary $line
    append feedthrough_text "$line\n"
  }
}
write_section feedthroughs $feedthrough_text

# write the summary and decide
set setup_met 1
set hold_met 1
foreach delay $delays {
  set worst [worst_path -path_delay $delay]
  if {[lindex $worst 0] < 0} { set [dict get $check_name $delay]_met 0 }
}
set elapsed [expr {[clock seconds] - $started}]
lappend summary "run time $elapsed s"
set verdict [expr {$setup_met && $hold_met ? "MET" : "VIOLATED"}]
if {[llength $unclocked]} {
  set verdict "INCOMPLETE ([llength $unclocked] flops without a clock)"
}
if {$parasitics ne "extracted"} {
  set verdict "TRIAL, $verdict without extracted parasitics"
}
lappend summary "result: $verdict"
write_section summary [join $summary "\n"]
puts [join $summary "\n"]

# Pass only on extracted parasitics with every slack met
exit [expr {$verdict eq "MET" ? 0 : 2}]
