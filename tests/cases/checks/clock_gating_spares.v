module retry_decoder (clk,
    axi_clk,
    rst_n,
    scan_en,
    enable,
    data,
    result);
 input clk;
 input axi_clk;
 input rst_n;
 input scan_en;
 input enable;
 input [3:0] data;
 output [3:0] result;

 wire clk_root;
 wire clk_leaf;
 wire clk_inverted;
 wire gated_clk;
 wire gated_leaf;
 wire first_qn;
 wire strobe_qn;
 wire axi_gated_clk;
 BUFx4_ASAP7_75t_L clkbuf_root (.A(clk),
    .Y(clk_root));
 CKINVDCx5p33_ASAP7_75t_L clkinv_0 (.A(clk_root),
    .Y(clk_inverted));
 CKINVDCx5p33_ASAP7_75t_L clkinv_1 (.A(clk_inverted),
    .Y(clk_leaf));
 ICGx1_ASAP7_75t_L \u_unit.clockgate$_1  (.CLK(clk_leaf),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_L clkbuf_gated (.A(gated_clk),
    .Y(gated_leaf));
 SDFHx1_ASAP7_75t_L \u_unit.data_q[0]$_DFFE_PP_  (.CLK(gated_leaf),
    .D(data[0]),
    .QN(result[0]),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_unit.data_q[1]$_DFFE_PP_  (.CLK(gated_leaf),
    .D(data[1]),
    .QN(result[1]),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_unit.data_q[2]$_DFFE_PP_  (.CLK(gated_clk),
    .D(data[2]),
    .QN(result[2]),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_unit.data_q[3]$_DFFE_PP_  (.CLK(gated_clk),
    .D(data[3]),
    .QN(result[3]),
    .SE(scan_en),
    .SI(1'b0));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(gated_leaf),
    .D(data[0]),
    .Q());
 SDFHx1_ASAP7_75t_L \u_core_reset_synchronizer.first_stage$_DFF_P_  (.CLK(clk_leaf),
    .D(rst_n),
    .QN(first_qn),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_core_reset_synchronizer.second_stage$_DFF_P_  (.CLK(clk_leaf),
    .D(first_qn),
    .QN(),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_unit.strobe_q$_DFF_P_  (.CLK(clk),
    .D(enable),
    .QN(strobe_qn),
    .SE(scan_en),
    .SI(1'b0));
 ICGx1_ASAP7_75t_L \u_other.clockgate$_1  (.CLK(axi_clk),
    .ENA(strobe_qn),
    .SE(scan_en),
    .GCLK(axi_gated_clk));
 SDFHx1_ASAP7_75t_L \u_other.u_part[0].count_q[0]$_DFFE_PP_  (.CLK(axi_gated_clk),
    .D(data[0]),
    .QN(),
    .SE(scan_en),
    .SI(1'b0));
 fakeram7_64x28 \u_table.u_macro  (.clk(gated_leaf),
    .ce_in(enable),
    .we_in(1'b0),
    .addr_in({data[3],
    data[2],
    data[1],
    data[0],
    1'b0,
    1'b0}));
 wire spare_g001_inputs;
 TIELOx1_ASAP7_75t_L spare_g001_input_tie_0 (.L(spare_g001_inputs));
 SDFHx1_ASAP7_75t_L spare_g001_flop_0 (.CLK(clk_leaf),
    .D(spare_g001_inputs),
    .QN(),
    .SE(spare_g001_inputs),
    .SI(spare_g001_inputs));
 SDFHx1_ASAP7_75t_L spare_g001_flop_1 (.CLK(clk_leaf),
    .D(spare_g001_inputs),
    .SE(spare_g001_inputs),
    .SI(spare_g001_inputs));
endmodule
