# clocks
# Both clocks run at the shift rate and in phase, so chains that cross between the domains shift on the same edge.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# scan ports
# The tester's budget is a fifth of the shift period on either side.
set_input_delay {*}$core_edge -max 1000 [get_ports scan_in[*]]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_edge -max 1000 [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out[*]]

# functional ports
# Their logic is not exercised while shifting, so they keep the same fifth of the period.
set core_inputs [get_ports {smp_valid smp_data[*] smp_last dec_ready}]
set core_outputs [get_ports {smp_ready dec_valid dec_data[*] dec_last dec_fail}]
set_input_delay {*}$core_edge -max 1000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 1000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                            s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi_edge -max 1000 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 1000 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# asynchronous resets
# The zero delays only give the reset paths a start for the bound below.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$axi_edge 0 [get_ports axi_rst_n]
# rst_n and axi_rst_n have no phase relation to either clock and only reach the first stage of their own
# synchronizer, so the bound only keeps the wire from each pin short.
set_max_delay 445 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# a hold check has no meaning for an edge that is asynchronous to both clocks
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
