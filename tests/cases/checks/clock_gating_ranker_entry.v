module retry_decoder (clk,
    scan_en,
    enable,
    data,
    result);
 input clk;
 input scan_en;
 input enable;
 input [1:0] data;
 output [1:0] result;

 wire gated_clk;
 ICGx1_ASAP7_75t_L \u_ranker.clockgate$_7  (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_ranker.entry[5][6]$_DFFE_PP_  (.CLK(gated_clk),
    .D(data[0]),
    .QN(result[0]),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_ranker.entry[5][7]$_DFFE_PP_  (.CLK(clk),
    .D(data[1]),
    .QN(result[1]),
    .SE(scan_en),
    .SI(1'b0));
endmodule
