module retry_decoder (clk,
    axi_clk,
    rst_n,
    scan_en,
    dec_valid,
    smp_data,
    dec_data);
 input clk;
 input axi_clk;
 input rst_n;
 output dec_valid;
 input [1:0] smp_data;
 output [1:0] dec_data;

 wire clk_leaf;
 wire axi_clk_leaf;
 wire port_buffer_net_0;
 wire port_buffer_net_1;
 wire port_buffer_net_2;
 wire port_buffer_net_3;
 wire port_buffer_net_4;
 wire port_buffer_net_5;
 wire valid_qn;
 assign dec_valid = 1'b0;
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_leaf));
 BUFx4_ASAP7_75t_L axi_clk_delay0 (.A(axi_clk),
    .Y(axi_clk_leaf));
 BUFx4_ASAP7_75t_L port_buffer_0 (.A(rst_n),
    .Y(port_buffer_net_0));
 BUFx4_ASAP7_75t_L port_buffer_1 (.A(smp_data[0]),
    .Y(port_buffer_net_1));
 DFFHQNx1_ASAP7_75t_L \u_unit.data_q[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(port_buffer_net_1),
    .QN(port_buffer_net_3));
 DFFHQNx1_ASAP7_75t_L \u_unit.data_q[1]$_DFF_P_  (.CLK(clk_leaf),
    .D(port_buffer_net_1),
    .QN(port_buffer_net_4));
 DFFHQNx1_ASAP7_75t_L \u_unit.valid_q$_DFF_P_  (.CLK(axi_clk_leaf),
    .D(port_buffer_net_0),
    .QN(valid_qn));
 INVx1_ASAP7_75t_L _12_ (.A(valid_qn),
    .Y(port_buffer_net_5));
 BUFx4_ASAP7_75t_L port_buffer_3 (.A(port_buffer_net_3),
    .Y(dec_data[0]));
 BUFx4_ASAP7_75t_L port_buffer_4 (.A(port_buffer_net_4),
    .Y(dec_data[1]));
endmodule
