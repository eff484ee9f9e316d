module vrf_quadrant (clk,
    scan_enable,
    result_data,
    scan_in,
    scan_out);
 input clk;
 input scan_enable;
 input [11:0] result_data;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clk_branch;
 wire clk_leaf;
 wire gated_clk;
 wire \bank_0.qn[0] ;
 wire \bank_0.qn[1] ;
 wire \bank_0.qn[2] ;
 wire \bank_1.qn[0] ;
 wire \bank_1.qn[1] ;
 wire \bank_1.qn[2] ;
 wire \bank_2.qn[0] ;
 wire \bank_2.qn[1] ;
 wire \bank_2.qn[2] ;
 wire \bank_3.qn[0] ;
 wire \bank_3.qn[1] ;
 wire \bank_3.qn[2] ;

 BUFx2_ASAP7_75t_L clkbuf_0 (.A(clk),
    .Y(clk_branch));
 BUFx2_ASAP7_75t_L clkbuf_1 (.A(clk_branch),
    .Y(clk_leaf));
 ICGx1_ASAP7_75t_R \bank_3.u_icg  (.ENA(result_data[11]),
    .GCLK(gated_clk),
    .SE(scan_enable),
    .CLK(clk_leaf));
 SDFHx1_ASAP7_75t_L \bank_0.data[0]$_DFF_P_  (.CLK(clk),
    .QN(\bank_0.qn[0] ),
    .D(result_data[0]),
    .SE(scan_enable),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \bank_0.data[1]$_DFF_P_  (.CLK(clk_leaf),
    .QN(\bank_0.qn[1] ),
    .D(result_data[1]),
    .SE(scan_enable),
    .SI(\bank_0.qn[0] ));
 SDFHx1_ASAP7_75t_L \bank_0.data[2]$_DFF_P_  (.CLK(clk_leaf),
    .QN(\bank_0.qn[2] ),
    .D(result_data[2]),
    .SE(scan_enable),
    .SI(\bank_0.qn[1] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(\bank_0.qn[2] ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \bank_1.data[0]$_DFF_P_  (.CLK(clk),
    .QN(\bank_1.qn[0] ),
    .D(result_data[3]),
    .SE(scan_enable),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \bank_1.data[1]$_DFF_P_  (.CLK(clk_leaf),
    .QN(\bank_1.qn[1] ),
    .D(result_data[4]),
    .SE(scan_enable),
    .SI(\bank_1.qn[0] ));
 SDFHx1_ASAP7_75t_L \bank_1.data[2]$_DFF_P_  (.CLK(clk_leaf),
    .QN(\bank_1.qn[2] ),
    .D(result_data[5]),
    .SE(scan_enable),
    .SI(\bank_1.qn[1] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(\bank_1.qn[2] ),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \bank_2.data[0]$_DFF_P_  (.CLK(clk),
    .QN(\bank_2.qn[0] ),
    .D(result_data[6]),
    .SE(scan_enable),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \bank_2.data[1]$_DFF_P_  (.CLK(clk_leaf),
    .QN(\bank_2.qn[1] ),
    .D(result_data[7]),
    .SE(scan_enable),
    .SI(\bank_2.qn[0] ));
 SDFHx1_ASAP7_75t_L \bank_2.data[2]$_DFF_P_  (.CLK(clk_leaf),
    .QN(\bank_2.qn[2] ),
    .D(result_data[8]),
    .SE(scan_enable),
    .SI(\bank_2.qn[1] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(\bank_2.qn[2] ),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L \bank_3.data[0]$_DFF_P_  (.CLK(gated_clk),
    .QN(\bank_3.qn[0] ),
    .D(result_data[9]),
    .SE(scan_enable),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \bank_3.data[1]$_DFF_P_  (.CLK(gated_clk),
    .QN(\bank_3.qn[1] ),
    .D(result_data[10]),
    .SE(scan_enable),
    .SI(\bank_3.qn[0] ));
 SDFHx1_ASAP7_75t_L \bank_3.data[2]$_DFF_P_  (.CLK(gated_clk),
    .QN(\bank_3.qn[2] ),
    .D(result_data[11]),
    .SE(scan_enable),
    .SI(\bank_3.qn[1] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(\bank_3.qn[2] ),
    .Y(scan_out[3]));
endmodule
