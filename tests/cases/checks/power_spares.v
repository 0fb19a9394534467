module retry_decoder (clk,
    enable,
    data,
    result);
 input clk;
 input enable;
 input [4:0] data;
 output [4:0] result;

 wire clk_root;
 wire clk_left;
 wire clk_middle;
 wire clk_right;
 wire clk_right_0;
 wire clk_right_1;
 wire spare_g001_inputs;
 wire spare_g002_inputs;
 wire spare_g003_inputs;
 wire spare_revision_net;
 BUFx12f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 BUFx6f_ASAP7_75t_L clkbuf_1_0_clk (.A(clk_root),
    .Y(clk_left));
 BUFx6f_ASAP7_75t_L clkbuf_1_1_clk (.A(clk_root),
    .Y(clk_middle));
 BUFx6f_ASAP7_75t_L clkbuf_1_2_clk (.A(clk_root),
    .Y(clk_right));
 BUFx4_ASAP7_75t_L clkbuf_2_0_clk (.A(clk_right),
    .Y(clk_right_0));
 BUFx4_ASAP7_75t_L clkbuf_2_1_clk (.A(clk_right),
    .Y(clk_right_1));
 BUFx2_ASAP7_75t_L clkload0 (.A(clk_middle));
 DFFHQNx1_ASAP7_75t_L \u_unit.data_q[0]$_DFF_P_  (.CLK(clk_left),
    .D(data[0]),
    .QN(result[0]));
 DFFHQNx1_ASAP7_75t_L \u_unit.data_q[1]$_DFF_P_  (.CLK(clk_left),
    .D(data[1]),
    .QN(result[1]));
 DFFHQNx1_ASAP7_75t_L \u_unit.data_q[2]$_DFF_P_  (.CLK(clk_left),
    .D(data[2]),
    .QN(result[2]));
 DFFHQNx1_ASAP7_75t_L \u_unit.data_q[3]$_DFF_P_  (.CLK(clk_right_0),
    .D(data[3]),
    .QN(result[3]));
 NAND2xp5_ASAP7_75t_L \u_unit._10_  (.A(data[4]),
    .B(enable),
    .Y(result[4]));
 TIELOx1_ASAP7_75t_L spare_g001_input_tie_0 (.L(spare_g001_inputs));
 NAND2x1_ASAP7_75t_L spare_g001_nand2_0 (.A(spare_g001_inputs),
    .B(spare_g001_inputs),
    .Y());
 SDFHx1_ASAP7_75t_L spare_g001_flop_0 (.CLK(clk_left),
    .D(spare_g001_inputs),
    .SE(spare_g001_inputs),
    .SI(spare_g001_inputs),
    .QN());
 SDFHx1_ASAP7_75t_L spare_g001_flop_1 (.CLK(clk_middle),
    .D(spare_g001_inputs),
    .SE(spare_g001_inputs),
    .SI(spare_g001_inputs),
    .QN());
 TIELOx1_ASAP7_75t_L spare_g002_input_tie_0 (.L(spare_g002_inputs));
 SDFHx1_ASAP7_75t_L spare_g002_flop_0 (.CLK(clk_middle),
    .D(spare_g002_inputs),
    .SE(spare_g002_inputs),
    .SI(spare_g002_inputs),
    .QN());
 SDFHx1_ASAP7_75t_L spare_g002_flop_1 (.CLK(clk_middle),
    .D(spare_g002_inputs),
    .SE(spare_g002_inputs),
    .SI(spare_g002_inputs),
    .QN());
 TIELOx1_ASAP7_75t_L spare_g003_input_tie_0 (.L(spare_g003_inputs));
 SDFHx1_ASAP7_75t_L spare_g003_flop_0 (.CLK(clk_right_1),
    .D(spare_g003_inputs),
    .SE(spare_g003_inputs),
    .SI(spare_g003_inputs),
    .QN());
 SDFHx1_ASAP7_75t_L spare_g003_flop_1 (.CLK(clk_right_1),
    .D(spare_g003_inputs),
    .SE(spare_g003_inputs),
    .SI(spare_g003_inputs),
    .QN());
 TIEHIx1_ASAP7_75t_L spare_revision_0_high (.H(spare_revision_net));
endmodule
