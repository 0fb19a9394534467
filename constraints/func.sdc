# clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name axi_clk -period 1778 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# scan is held off in operation
set_case_analysis 0 [get_ports scan_en]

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

# sample stream
set sample_inputs [get_ports {smp_valid smp_data[*] smp_last}]
set_input_delay {*}$core_edge -max 310 $sample_inputs
set_input_delay {*}$core_edge -min 0 $sample_inputs
set_output_delay {*}$core_edge -max 310 [get_ports smp_ready]
set_output_delay {*}$core_edge -min 0 [get_ports smp_ready]

# decoded stream
set_input_delay {*}$core_edge -max 445 [get_ports dec_ready]
set_input_delay {*}$core_edge -min 0 [get_ports dec_ready]
set decoded_outputs [get_ports {dec_valid dec_data[*] dec_last dec_fail}]
set_output_delay {*}$core_edge -max 445 $decoded_outputs
set_output_delay {*}$core_edge -min 0 $decoded_outputs

# axi4-lite and interrupt
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                            s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi_edge -max 890 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 890 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# scan ports
# The scan ports carry no data in operation. Half a core cycle keeps the chain ends near their pins.
set_input_delay {*}$core_edge -max 445 [get_ports scan_in[*]]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_edge -max 445 [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out[*]]

# asynchronous resets
# The zero delays only give the reset paths a start for the bound below.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$axi_edge 0 [get_ports axi_rst_n]
# rst_n and axi_rst_n have no phase relation to either clock and only reach the first stage of their own
# synchronizer, so the bound of half a core cycle only keeps the wire from each pin short.
set_max_delay 445 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# a hold check has no meaning for an edge that is asynchronous to both clocks
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
