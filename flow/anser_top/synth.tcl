# Top synthesis

source flow/anser_top/setup.tcl
source flow/lib/kit.tcl
set sources $::env(SYNTH_SOURCES)
set netlist $::env(SYNTH_NETLIST)

# Read the slice, the memories and the cells as black boxes
yosys read_liberty -lib [dict get $slice_liberty slow]
foreach file [kit_macro_liberty $macros] {
  yosys read_liberty -lib $file
}
foreach file [kit_cell_liberty slow $flavours] {
  yosys read_liberty -lib $file
}

# Elaborate without the slice's RTL
yosys read_slang {*}$sources --top $rtl_top
yosys hierarchy -check -top $rtl_top

# Run generic synthesis, flat, with Kogge-Stone carry trees
yosys synth -top $rtl_top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys chformal -remove
yosys delete {t:$print} {t:$check}
yosys opt -purge
yosys rename -wire

# Map flops to cells with a scan twin
set dont_use_args {}
foreach pattern [concat $dont_use_cells [kit_flavour_cells $restricted_flavours]] {
  lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flop_flavour}_SS_nldm_220123.lib {*}$dont_use_args
yosys opt

# Map logic for speed at the slow corner
set liberty_args {}
foreach flavour $flavours {
  if {$flavour in $restricted_flavours} continue
  foreach file [kit_cell_liberty slow $flavour] {
    lappend liberty_args -liberty $file
  }
}
yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $mapping_delay_ps {*}$liberty_args {*}$dont_use_args

# Tie constants and buffer pass-through wires. One tie cell a constant is
# enough here, because placement splits ties to sit beside their loads.
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell $tie_high H -locell $tie_low L
yosys insbuf -buf BUFx2_ASAP7_75t_R A Y
yosys opt_clean -purge

# Report and write
yosys check -assert -mapped
yosys tee -o [file rootname $netlist].stat stat {*}$liberty_args -liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flop_flavour}_SS_nldm_220123.lib
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist
