# Top settings

set block anser_top
set build_dir build/anser_top
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# libraries
set flavours {LVT RVT SLVT}
set flop_flavour LVT
set macros {fakeram_256x64 fakeram_256x128}
set timing_corners {slow fast}

# Keep the platform's exclusions and bar the flops that have no scan twin.
# DFFASRHQNx1 stays usable, because the core reset synchronizer needs its
# asynchronous clear.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Keep SLVT out of mapping and slew repair. Setup repair at placement may use it.
set restricted_flavours {SLVT}
set slvt_share_limit 0.35

# slice views: the slice's own once written, else the stand-in
set slice_master anser_slice
set slice_views_dir [expr {[info exists ::env(TOP_SLICE_VIEWS_DIR)] ? $::env(TOP_SLICE_VIEWS_DIR) : "build/anser_slice/views"}]
set stand_in_dir $build_dir/abstract
if {[file exists $slice_views_dir/anser_slice.lef] && [file exists $slice_views_dir/anser_slice_slow.lib]} {
  set slice_lef $slice_views_dir/anser_slice.lef
  set slice_liberty [dict create slow $slice_views_dir/anser_slice_slow.lib fast $slice_views_dir/anser_slice_fast.lib typical $slice_views_dir/anser_slice_typical.lib]
} else {
  set slice_lef $stand_in_dir/anser_slice.lef
  set slice_liberty [dict create slow $stand_in_dir/anser_slice.lib fast $stand_in_dir/anser_slice.lib typical $stand_in_dir/anser_slice.lib]
}

# synthesis
set black_box_liberty [list [dict get $slice_liberty slow]]
set rtl_top anser_top
set mapping_delay_ps 600

# constraints
set sdc_func constraints/anser_top.sdc
set scan_enable_port scan_en

# scan: the top's own chains follow the slices' 40 on the scan ports
set scan_flop_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_limit 512
set core_scan_chains {40 31}
set hclk_scan_chains {71 1}
set synchronizer_first_stage {*.meta$*}

# Asynchronous resets, bounded by set_max_delay alone
set undelayed_inputs {core_rst_n hresetn}

# outline, west to east: margin, two slices, column, two slices, margin
set row_height 0.27
set site_width 0.054
set site asap7sc7p5t
set edge_margin 3.0
set slice_channel 5.0
# The outline is fixed at RTL freeze, where the column was sized for its
# synthesized cells and memories at 48%: 132.246 um, which gives a die of
# 397.656 x 175.5 um. Later cells raise the column's utilization instead.
set column_width 132.246
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_orientations {R0 R0 MY MY}

# The slices stand 8.64 um above the die's south edge, so that their M4 and
# M6 pins land on the top's tracks (8.64 um is a multiple of 0.27, 0.048 and
# 0.064). The core starts two rows up, which keeps the lowest rail inside the
# die, and leaves the planned 30 rows of strip under the slices.
set strip_height 8.64
set core_margin 0.54

# metadata block in the column's middle band: tag array west, banks east
set tag_macro fakeram_256x128
set bank_macro fakeram_256x64
set macro_halo {1.08 0.54}
set macro_pin_channel 6.0

# pins
set pin_length 0.24
set pin_layers {M5 M7}
set pin_track_step {M5 2 M7 2}
set pin_supply_clearance 0.1

# power grid
set rail_width 0.018
set strap_m7 {-width 0.544 -spacing 0.256 -pitch 10.8}

# M8 carries no signals, so its straps stand at the M7 pitch. That halves the
# M7 runs between M8 crossings and reaches the rows along the north edge.
set strap_m8 {-width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0}
set strap_m9 {-width 1.6 -spacing 1.6 -pitch 21.6}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set min_routing_layer M2
set max_routing_layer M7
# At a density of 0.62 the column's logic packed into its north and south
# bands and left the sides of the memory block empty, and global routes in
# the north band detoured to three times their length.
set place_density 0.50
set port_buffer BUFx4_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R
