# Block synthesis

source $::env(BLOCK_SETUP)
source flow/lib/kit.tcl
set sources $::env(SYNTH_SOURCES)
set netlist $::env(SYNTH_NETLIST)

# Read hardened blocks, macros and cells as black boxes
foreach file $black_box_liberty {
  yosys read_liberty -lib $file
}
foreach file [kit_macro_liberty $macros] {
  yosys read_liberty -lib $file
}
foreach file [kit_cell_liberty slow $flavours] {
  yosys read_liberty -lib $file
}

# Elaborate
yosys read_slang {*}$sources --top $rtl_top
yosys hierarchy -check -top $rtl_top

# Run generic synthesis, flat, with Kogge-Stone carry trees
yosys synth -top $rtl_top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys chformal -remove
yosys delete {t:$print} {t:$check}
yosys opt -purge

# Name cells after the signals they drive, so that paths read by register name
yosys rename -wire

# Map flops to cells that have a scan twin
set dont_use_args {}
foreach pattern [concat $dont_use_cells [kit_flavour_cells $restricted_flavours]] {
  lappend dont_use_args -dont_use $pattern
}
yosys dfflibmap -liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flop_flavour}_SS_nldm_220123.lib {*}$dont_use_args
yosys opt

# Map logic at the slow corner for speed. ABC's default script gave a
# 32-bit subtraction 880 ps here, and this one 260 ps.
set mapping_flavours {}
foreach flavour $flavours {
  if {$flavour ni $restricted_flavours} {
    lappend mapping_flavours $flavour
  }
}
set liberty_args {}
foreach file [kit_cell_liberty slow $mapping_flavours] {
  lappend liberty_args -liberty $file
}
yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $mapping_delay_ps {*}$liberty_args {*}$dont_use_args

# Tie constants, buffer pass-through wires and clean up
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell $tie_high H -locell $tie_low L
yosys insbuf -buf BUFx2_ASAP7_75t_R A Y
yosys opt_clean -purge

# Report and write
yosys check -assert -mapped
yosys tee -o [file rootname $netlist].stat stat {*}$liberty_args -liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flop_flavour}_SS_nldm_220123.lib
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist
