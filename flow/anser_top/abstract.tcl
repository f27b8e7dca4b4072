# Slice stand-in views

# The top is floorplanned and placed against these views until the slice's
# own LEF and Liberty exist. Outline, pin edges and bands follow the plan, and
# every arc is the slice's port budget, so paths across the boundary are
# timed as the budgets promise. Run with tclsh.

set out_dir [lindex $argv 0]
file mkdir $out_dir

# outline and pins
set width 59.832
set height 166.32
set pin_length 0.24
set band_inset 1.0
set control_corner_gap 2.0
set bus_bits 256
set scan_chains 10

# Name every bit of a bus, low bit first
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set ingress [concat ing_valid [bits ing_data $bus_bits] ing_credit]
set egress [concat egr_valid egr_last egr_raw [bits egr_bytes 8] [bits egr_data $bus_bits] egr_credit]
set control [concat core_clk core_rst_n scan_en test_mode cfg_compress_en [bits scan_in $scan_chains] [bits scan_out $scan_chains]]

# Give each pin its layer, edge and track. Horizontal pins sit on every
# second M6 track and every third M4 track, vertical ones on every fourth M5 track.
set pins {}
proc track {offset pitch step index} {
  return [expr {$offset + $pitch * $step * $index}]
}
set top_m6 [expr {int(($height - $band_inset - 0.016) / 0.064)}]
set top_m4 [expr {int(($height - $band_inset - 0.012) / 0.048)}]
set bottom_m6 [expr {int(ceil(($band_inset - 0.016) / 0.064))}]
set bottom_m4 [expr {int(ceil(($band_inset - 0.012) / 0.048))}]
set index 0
foreach name $ingress {
  set y6 [expr {0.016 + 0.064 * ($top_m6 - 2 * $index)}]
  set y4 [expr {0.012 + 0.048 * ($top_m4 - 3 * $index)}]
  lappend pins [list $name M6 east $y6] [list fto_$name M6 west $y6] [list ftc_$name M4 east $y4]
  incr index
}
set index 0
foreach name $egress {
  set y6 [expr {0.016 + 0.064 * ($bottom_m6 + 2 * $index)}]
  set y4 [expr {0.012 + 0.048 * ($bottom_m4 + 3 * $index)}]
  lappend pins [list $name M6 east $y6] [list fto_$name M6 west $y6] [list ftc_$name M4 east $y4]
  incr index
}
set first_m5 [expr {int(($width - $control_corner_gap - 0.012) / 0.048)}]
set index 0
foreach name $control {
  lappend pins [list $name M5 south [expr {0.012 + 0.048 * ($first_m5 - 4 * $index)}]]
  incr index
}

# Write the LEF
set lef [open $out_dir/anser_slice.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO anser_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN anser_slice 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
set half_widths {M4 0.012 M5 0.012 M6 0.016}
foreach pin $pins {
  lassign $pin name layer edge along
  set half [dict get $half_widths $layer]
  switch $edge {
    east  { set box [list [expr {$width - $pin_length}] [expr {$along - $half}] $width [expr {$along + $half}]] }
    west  { set box [list 0 [expr {$along - $half}] $pin_length [expr {$along + $half}]] }
    south { set box [list [expr {$along - $half}] 0 [expr {$along + $half}] $pin_length] }
  }
  set direction INPUT
  if {[regexp {^(ing_credit|egr_(valid|last|raw|bytes|data)|scan_out|fto_ing_(valid|data)|ftc_ing_credit|ftc_egr_(valid|last|raw|bytes|data)|fto_egr_credit)} $name]} {
    set direction OUTPUT
  }
  set use [expr {$name eq "core_clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
  puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" {*}$box]
  puts $lef "    END\n  END $name"
}

# Supply straps on M6 as the slice grid has them. Between the corridor bands
# they run the full width. Each band holds two pairs, which stop 0.872 um
# short of the edges, and of the raw column's halo where they cross it.
set band_straps {
  VDD {0.872 5.834 10.232 16.867 10.232 147.979 0.872 160.058}
  VSS {0.872 5.450 10.232 16.483 10.232 147.595 0.872 159.674}
}
set band_strap_east 58.96
foreach {net use offset} {VDD POWER 0.513 VSS GROUND 0.897} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $offset} {$y < $height} {set y [expr {$y + 5.4}]} {
    if {$y < 27.16 || $y + 0.288 > 139.16} continue
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + 0.288}]]
  }
  foreach {west y} [dict get $band_straps $net] {
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $west $y $band_strap_east [expr {$y + 0.288}]]
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
puts $lef [format "    LAYER M6 ;\n      RECT %.3f 0.000 %.3f %.3f ;" $pin_length [expr {$width - $pin_length}] $height]
puts $lef "  END\nEND anser_slice\n\nEND LIBRARY"
close $lef

# Budget of each port group, in ps: setup before the clock for inputs into a
# register, clock to output for registered outputs, and the feedthrough delay
set setup_ps {ing 298 egr_credit 300 core_rst_n 560 cfg_compress_en 430 scan 250 test_mode 470}
set clock_to_output_ps 330
set feedthrough_ps 230

# Write the Liberty
set lib [open $out_dir/anser_slice.lib w]
puts $lib "library (anser_slice_budget) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1.0 ;
  nom_voltage : 0.7 ;
  nom_temperature : 25.0 ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_fall : 90 ;
  default_max_transition : 320 ;
  type (bus_$bus_bits) { base_type : array ; data_type : bit ; bit_width : $bus_bits ; bit_from : [expr {$bus_bits - 1}] ; bit_to : 0 ; downto : true ; }
  type (bus_8) { base_type : array ; data_type : bit ; bit_width : 8 ; bit_from : 7 ; bit_to : 0 ; downto : true ; }
  type (bus_$scan_chains) { base_type : array ; data_type : bit ; bit_width : $scan_chains ; bit_from : [expr {$scan_chains - 1}] ; bit_to : 0 ; downto : true ; }
  cell (anser_slice) {
    area : [format %.1f [expr {$width * $height}]] ;
    pin (core_clk) { direction : input ; clock : true ; capacitance : 2.0 ; }"

# Write one pin or bus with the given timing groups
proc write_port {channel name width direction arcs} {
  if {$width == 1} {
    puts $channel "    pin ($name) \{"
  } else {
    puts $channel "    bus ($name) \{\n      bus_type : bus_$width ;"
  }
  puts $channel "      direction : $direction ;"
  if {$direction eq "input"} {
    puts $channel "      capacitance : 1.0 ;"
  }
  foreach arc $arcs {
    lassign $arc related type value
    puts $channel "      timing () \{\n        related_pin : \"$related\" ;\n        timing_type : $type ;"
    if {[string match *_rising $type]} {
      puts $channel "        rise_constraint (scalar) \{ values (\"$value\") ; \}\n        fall_constraint (scalar) \{ values (\"$value\") ; \}"
    } else {
      if {$type eq "combinational"} {
        puts $channel "        timing_sense : positive_unate ;"
      }
      puts $channel "        cell_rise (scalar) \{ values (\"$value\") ; \}\n        cell_fall (scalar) \{ values (\"$value\") ; \}"
      puts $channel "        rise_transition (scalar) \{ values (\"25\") ; \}\n        fall_transition (scalar) \{ values (\"25\") ; \}"
    }
    puts $channel "      \}"
  }
  puts $channel "    \}"
}

# Registered inputs and outputs of the own buses and control
proc captured {setup} {
  return [list [list core_clk setup_rising $setup] [list core_clk hold_rising 0]]
}
set launched [list [list core_clk rising_edge $clock_to_output_ps]]
foreach {name width} {ing_valid 1 ing_data 256 egr_credit 1} {
  write_port $lib $name $width input [captured [dict get $setup_ps ing]]
}
foreach {name width} {ing_credit 1 egr_valid 1 egr_last 1 egr_raw 1 egr_bytes 8 egr_data 256 scan_out 10} {
  write_port $lib $name $width output $launched
}
write_port $lib core_rst_n 1 input [captured [dict get $setup_ps core_rst_n]]
write_port $lib cfg_compress_en 1 input [captured [dict get $setup_ps cfg_compress_en]]
write_port $lib scan_en 1 input [captured [dict get $setup_ps scan]]
write_port $lib test_mode 1 input [captured [dict get $setup_ps test_mode]]
write_port $lib scan_in 10 input [captured [dict get $setup_ps scan]]

# Feedthroughs, each output bit from its twin input bit
foreach {from to width} {
  ftc_ing_valid fto_ing_valid 1 ftc_ing_data fto_ing_data 256 fto_ing_credit ftc_ing_credit 1
  fto_egr_valid ftc_egr_valid 1 fto_egr_last ftc_egr_last 1 fto_egr_raw ftc_egr_raw 1
  fto_egr_bytes ftc_egr_bytes 8 fto_egr_data ftc_egr_data 256 ftc_egr_credit fto_egr_credit 1
} {
  write_port $lib $from $width input {}
  write_port $lib $to $width output [list [list $from combinational $feedthrough_ps]]
}
puts $lib "  }\n}"
close $lib
puts "wrote $out_dir/anser_slice.lef and $out_dir/anser_slice.lib"
