# Top shift constraints

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AHB-Lite clock at the shift rate
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan on in shift mode.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on in shift mode, which keeps both resets inactive.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The metadata memories have a typical view only, so they are derated by 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Hold every pin to the cells' 320 ps slew limit. The slices' timing views
# state no limit on their inputs, so the strip nets into them went
# unrepaired (361 ps at u_slice0/cfg_compress_en after placement).
set_max_transition 320 [current_design]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival hclk]

# scan chains, the last one on hclk
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[71]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[71]}]]
set_input_delay {*}$core_outside -max 4000 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core_outside -min 0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$bus_outside -max 4000 [get_ports {scan_in[71]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[71]}]
set_output_delay {*}$bus_outside -max 4000 [get_ports {scan_out[71]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[71]}]

# functional ports keep their functional budgets
set_input_delay {*}$core_outside -max 400 [get_ports {l2a_valid l2a_last l2a_addr[*] l2a_data[*] l2b_valid l2b_last l2b_addr[*] l2b_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {l2a_valid l2a_last l2a_addr[*] l2a_data[*] l2b_valid l2b_last l2b_addr[*] l2b_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {l2a_ready l2b_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {l2a_ready l2b_ready}]
set_input_delay {*}$core_outside -max 450 [get_ports fab_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fab_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {fab_valid fab_last fab_addr[*] fab_size[*] fab_bytes[*] fab_raw fab_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {fab_valid fab_last fab_addr[*] fab_size[*] fab_bytes[*] fab_raw fab_data[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports {md_req_ready md_rsp_valid md_rsp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {md_req_ready md_rsp_valid md_rsp_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {md_req_valid md_req_write md_req_addr[*] md_req_data[*] md_rsp_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {md_req_valid md_req_write md_req_addr[*] md_req_data[*] md_rsp_ready}]
set_input_delay {*}$bus_outside -max 1000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$bus_outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$bus_outside -max 1000 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$bus_outside -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# asynchronous resets
# core_rst_n clears the reset synchronizer at any time, so its delay is bounded
# to one shift period and it has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# hresetn is taken as an asynchronous input and is held off by test mode here.
# Its delay is bounded to one shift period and it has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# clock domain crossings
# Each chain stays in one domain, so only functional crossings remain. They are
# bounded to one shift period of the destination, and hold has no meaning
# across the two asynchronous clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
