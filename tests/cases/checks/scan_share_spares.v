module retry_decoder (clk,
    rst_n,
    axi_clk,
    axi_rst_n,
    smp_valid,
    smp_last,
    dec_ready,
    s_axi_awvalid,
    s_axi_wvalid,
    s_axi_bready,
    s_axi_arvalid,
    s_axi_rready,
    scan_en,
    smp_ready,
    dec_valid,
    dec_last,
    dec_fail,
    s_axi_awready,
    s_axi_wready,
    s_axi_bvalid,
    s_axi_arready,
    s_axi_rvalid,
    irq,
    smp_data,
    s_axi_awaddr,
    s_axi_awprot,
    s_axi_wdata,
    s_axi_wstrb,
    s_axi_araddr,
    s_axi_arprot,
    scan_in,
    dec_data,
    s_axi_bresp,
    s_axi_rdata,
    s_axi_rresp,
    scan_out);
 input clk;
 input rst_n;
 input axi_clk;
 input axi_rst_n;
 input smp_valid;
 input smp_last;
 input dec_ready;
 input s_axi_awvalid;
 input s_axi_wvalid;
 input s_axi_bready;
 input s_axi_arvalid;
 input s_axi_rready;
 input scan_en;
 output smp_ready;
 output dec_valid;
 output dec_last;
 output dec_fail;
 output s_axi_awready;
 output s_axi_wready;
 output s_axi_bvalid;
 output s_axi_arready;
 output s_axi_rvalid;
 output irq;
 input [47:0] smp_data;
 input [11:0] s_axi_awaddr;
 input [2:0] s_axi_awprot;
 input [31:0] s_axi_wdata;
 input [3:0] s_axi_wstrb;
 input [11:0] s_axi_araddr;
 input [2:0] s_axi_arprot;
 input [7:0] scan_in;
 output [63:0] dec_data;
 output [1:0] s_axi_bresp;
 output [31:0] s_axi_rdata;
 output [1:0] s_axi_rresp;
 output [7:0] scan_out;
 wire chain0_q0;
 SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk),
    .D(1'b0),
    .QN(chain0_q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 wire chain0_q1;
 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk),
    .D(1'b0),
    .QN(chain0_q1),
    .SE(scan_en),
    .SI(chain0_q0));
 wire chain0_q2;
 SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk),
    .D(1'b0),
    .QN(chain0_q2),
    .SE(scan_en),
    .SI(chain0_q1));
 assign scan_out[0] = chain0_q2;
 wire chain1_q0;
 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk),
    .D(1'b0),
    .QN(chain1_q0),
    .SE(scan_en),
    .SI(scan_in[1]));
 wire chain1_q1;
 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk),
    .D(1'b0),
    .QN(chain1_q1),
    .SE(scan_en),
    .SI(chain1_q0));
 wire chain1_q2;
 SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk),
    .D(1'b0),
    .QN(chain1_q2),
    .SE(scan_en),
    .SI(chain1_q1));
 assign scan_out[1] = chain1_q2;
 wire chain2_q0;
 SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk),
    .D(1'b0),
    .QN(chain2_q0),
    .SE(scan_en),
    .SI(scan_in[2]));
 wire chain2_q1;
 SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk),
    .D(1'b0),
    .QN(chain2_q1),
    .SE(scan_en),
    .SI(chain2_q0));
 wire chain2_q2;
 SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk),
    .D(1'b0),
    .QN(chain2_q2),
    .SE(scan_en),
    .SI(chain2_q1));
 wire chain2_q3;
 SDFHx1_ASAP7_75t_L chain2_flop3 (.CLK(clk),
    .D(1'b0),
    .QN(chain2_q3),
    .SE(scan_en),
    .SI(chain2_q2));
 assign scan_out[2] = chain2_q3;
 wire chain3_q0;
 SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk),
    .D(1'b0),
    .QN(chain3_q0),
    .SE(scan_en),
    .SI(scan_in[3]));
 wire chain3_q1;
 SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk),
    .D(1'b0),
    .QN(chain3_q1),
    .SE(scan_en),
    .SI(chain3_q0));
 wire chain3_q2;
 SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(clk),
    .D(1'b0),
    .QN(chain3_q2),
    .SE(scan_en),
    .SI(chain3_q1));
 wire chain3_q3;
 SDFHx1_ASAP7_75t_L chain3_flop3 (.CLK(clk),
    .D(1'b0),
    .QN(chain3_q3),
    .SE(scan_en),
    .SI(chain3_q2));
 assign scan_out[3] = chain3_q3;
 wire chain4_q0;
 SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk),
    .D(1'b0),
    .QN(chain4_q0),
    .SE(scan_en),
    .SI(scan_in[4]));
 wire chain4_q1;
 SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk),
    .D(1'b0),
    .QN(chain4_q1),
    .SE(scan_en),
    .SI(chain4_q0));
 wire chain4_q2;
 SDFHx1_ASAP7_75t_L chain4_flop2 (.CLK(clk),
    .D(1'b0),
    .QN(chain4_q2),
    .SE(scan_en),
    .SI(chain4_q1));
 assign scan_out[4] = chain4_q2;
 wire chain5_q0;
 SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk),
    .D(1'b0),
    .QN(chain5_q0),
    .SE(scan_en),
    .SI(scan_in[5]));
 wire chain5_q1;
 SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk),
    .D(1'b0),
    .QN(chain5_q1),
    .SE(scan_en),
    .SI(chain5_q0));
 wire chain5_q2;
 SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(clk),
    .D(1'b0),
    .QN(chain5_q2),
    .SE(scan_en),
    .SI(chain5_q1));
 assign scan_out[5] = chain5_q2;
 wire chain6_q0;
 SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk),
    .D(1'b0),
    .QN(chain6_q0),
    .SE(scan_en),
    .SI(scan_in[6]));
 wire chain6_q1;
 SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk),
    .D(1'b0),
    .QN(chain6_q1),
    .SE(scan_en),
    .SI(chain6_q0));
 wire chain6_q2;
 SDFHx1_ASAP7_75t_L chain6_flop2 (.CLK(clk),
    .D(1'b0),
    .QN(chain6_q2),
    .SE(scan_en),
    .SI(chain6_q1));
 wire chain6_q3;
 SDFHx1_ASAP7_75t_L chain6_flop3 (.CLK(clk),
    .D(1'b0),
    .QN(chain6_q3),
    .SE(scan_en),
    .SI(chain6_q2));
 assign scan_out[6] = chain6_q3;
 wire chain7_q0;
 SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(clk),
    .D(1'b0),
    .QN(chain7_q0),
    .SE(scan_en),
    .SI(scan_in[7]));
 wire chain7_q1;
 SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(clk),
    .D(1'b0),
    .QN(chain7_q1),
    .SE(scan_en),
    .SI(chain7_q0));
 wire chain7_q2;
 SDFHx1_ASAP7_75t_L chain7_flop2 (.CLK(clk),
    .D(1'b0),
    .QN(chain7_q2),
    .SE(scan_en),
    .SI(chain7_q1));
 wire scan_lockup_7_q;
 DLLx1_ASAP7_75t_L scan_lockup_7 (.CLK(clk),
    .D(chain7_q2),
    .Q(scan_lockup_7_q));
 wire chain7_q3;
 SDFHx1_ASAP7_75t_L chain7_flop3 (.CLK(axi_clk),
    .D(1'b0),
    .QN(chain7_q3),
    .SE(scan_en),
    .SI(scan_lockup_7_q));
 wire chain7_q4;
 SDFHx1_ASAP7_75t_L chain7_flop4 (.CLK(axi_clk),
    .D(1'b0),
    .QN(chain7_q4),
    .SE(scan_en),
    .SI(chain7_q3));
 assign scan_out[7] = chain7_q4;
 assign smp_ready = 1'b0;
 assign dec_valid = 1'b0;
 assign dec_last = 1'b0;
 assign dec_fail = 1'b0;
 assign s_axi_awready = 1'b0;
 assign s_axi_wready = 1'b0;
 assign s_axi_bvalid = 1'b0;
 assign s_axi_arready = 1'b0;
 assign s_axi_rvalid = 1'b0;
 assign irq = 1'b0;
 assign dec_data = 64'd0;
 assign s_axi_bresp = 2'd0;
 assign s_axi_rdata = 32'd0;
 assign s_axi_rresp = 2'd0;
 wire spare_g001_inputs;
 TIELOx1_ASAP7_75t_L spare_g001_input_tie_0 (.L(spare_g001_inputs));
 SDFHx1_ASAP7_75t_L spare_g001_flop_0 (.CLK(clk),
    .D(spare_g001_inputs),
    .QN(),
    .SE(spare_g001_inputs),
    .SI(spare_g001_inputs));
 SDFHx1_ASAP7_75t_L spare_g001_flop_1 (.CLK(clk),
    .D(spare_g001_inputs),
    .SE(spare_g001_inputs),
    .SI(spare_g001_inputs));
endmodule
