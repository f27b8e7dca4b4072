# Slice functional constraints

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they are derated by 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# port drivers and loads
set strip_inputs [get_ports {core_rst_n cfg_* scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] $strip_inputs]
set_load 10 [all_outputs]

# The control and scan inputs come over the south strip. Flat timing of the
# top (build of commit 357fdf4) read slews of 56 to 229 ps just inside
# them at SS, where a BUFx4 gives under 25 ps. Setup takes the slower
# HB1xp67. The slice's timing views state its slew at the reset, config
# and scan inputs as their max_transition, so that the top must drive those
# pins at least as fast. Hold keeps the BUFx4.
set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_R -pin Y $strip_inputs
set_driving_cell -max -lib_cell HB1xp67_ASAP7_75t_R -pin Y $strip_inputs

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]

# Budgets come from flat timing of the routed top, split on each bus that
# crosses two slices so that the driver's output delay and the receiver's
# input delay leave both slices' inside times within the period.

# own ingress and egress buses, registered at the pins
set_input_delay {*}$outside -max 672 [get_ports {ing_valid ing_data[*]}]
set_input_delay {*}$outside -min -10 [get_ports {ing_valid ing_data[*]}]
set_input_delay {*}$outside -max 670 [get_ports egr_credit]
set_output_delay {*}$outside -max 640 [get_ports {egr_valid egr_last egr_raw egr_bytes[*] egr_data[*]}]
set_output_delay {*}$outside -min -50 [get_ports {egr_valid egr_last egr_raw egr_bytes[*] egr_data[*]}]
set_output_delay {*}$outside -max 650 [get_ports ing_credit]
set_output_delay {*}$outside -min -20 [get_ports ing_credit]

# feedthroughs
set_input_delay {*}$outside -max 440 [get_ports {ftc_ing_valid ftc_ing_data[*]}]
set_input_delay {*}$outside -min -20 [get_ports {ftc_ing_valid ftc_ing_data[*]}]
set_input_delay {*}$outside -max 340 [get_ports fto_ing_credit]
set_input_delay {*}$outside -max 360 [get_ports {fto_egr_valid fto_egr_last fto_egr_raw fto_egr_bytes[*] fto_egr_data[*]}]
set_input_delay {*}$outside -min 30 [get_ports {fto_egr_valid fto_egr_last fto_egr_raw fto_egr_bytes[*] fto_egr_data[*]}]
set_input_delay {*}$outside -max 260 [get_ports ftc_egr_credit]
set_output_delay {*}$outside -max 305 [get_ports {fto_ing_valid fto_ing_data[*]}]
set_output_delay {*}$outside -max 170 [get_ports ftc_ing_credit]
set_output_delay {*}$outside -min -20 [get_ports ftc_ing_credit]
set_output_delay {*}$outside -max 380 [get_ports {ftc_egr_valid ftc_egr_last ftc_egr_raw ftc_egr_bytes[*] ftc_egr_data[*]}]
set_output_delay {*}$outside -min -50 [get_ports {ftc_egr_valid ftc_egr_last ftc_egr_raw ftc_egr_bytes[*] ftc_egr_data[*]}]
set_output_delay {*}$outside -max 310 [get_ports fto_egr_credit]

# control from the center column, over the south strip
set_input_delay {*}$outside -max 410 [get_ports core_rst_n]
set_input_delay {*}$outside -max 540 [get_ports {cfg_*}]
set_input_delay {*}$outside -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 720 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min -10 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 640 [get_ports {scan_out[*]}]
