module vrf_top (clk,
    ring_clk,
    ring_rst_n,
    rst_n,
    scan_clk0,
    scan_clk1,
    scan_clk2,
    scan_clk3,
    scan_clock_select,
    scan_enable,
    test_mode,
    texture_ready,
    op_mask,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input ring_rst_n;
 input rst_n;
 input scan_clk0;
 input scan_clk1;
 input scan_clk2;
 input scan_clk3;
 input scan_clock_select;
 input scan_enable;
 input test_mode;
 output texture_ready;
 input [31:0] op_mask;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire shift_select;
 wire functional_select;
 wire core_clk;
 wire core_clk_leaf;
 wire \quadrant_clk[0] ;
 wire \quadrant_clk[1] ;
 wire \quadrant_clk[2] ;
 wire \quadrant_clk[3] ;
 wire scan_link_0;
 wire scan_link_1;
 wire scan_link_2;
 wire scan_link_3;
 wire scan_link_4;
 wire scan_link_5;
 wire scan_link_6;
 wire scan_link_7;
 wire scan_link_8;
 wire scan_link_9;
 wire scan_link_10;
 wire scan_link_11;
 wire scan_link_12;
 wire scan_link_13;
 wire scan_link_14;
 wire scan_link_15;
 wire \u_command0.row_n[0] ;
 wire \u_command0.row_n[1] ;
 wire \u_command1.row_n[0] ;
 wire \u_command1.row_n[1] ;
 wire \u_command2.row_n[0] ;
 wire \u_command2.row_n[1] ;
 wire \u_command3.row_n[0] ;
 wire \u_command3.row_n[1] ;
 wire \u_command4.row_n[0] ;
 wire \u_command4.row_n[1] ;
 wire \u_command5.row_n[0] ;
 wire \u_command5.row_n[1] ;
 wire \u_command6.row_n[0] ;
 wire \u_command6.row_n[1] ;
 wire \u_command7.row_n[0] ;
 wire \u_command7.row_n[1] ;
 wire \u_command8.row_n[0] ;
 wire \u_command8.row_n[1] ;
 wire \u_command9.row_n[0] ;
 wire \u_command9.row_n[1] ;
 wire \u_command10.row_n[0] ;
 wire \u_command10.row_n[1] ;
 wire \u_command11.row_n[0] ;
 wire \u_command11.row_n[1] ;
 wire \u_command12.row_n[0] ;
 wire \u_command12.row_n[1] ;
 wire \u_command13.row_n[0] ;
 wire \u_command13.row_n[1] ;
 wire \u_command14.row_n[0] ;
 wire \u_command14.row_n[1] ;
 wire \u_command15.row_n[0] ;
 wire \u_command15.row_n[1] ;

 AND2x2_ASAP7_75t_R shift_select_gate (.A(test_mode),
    .B(scan_clock_select),
    .Y(shift_select));
 INVx1_ASAP7_75t_R functional_select_gate (.A(shift_select),
    .Y(functional_select));
 AO22x1_ASAP7_75t_R u_core_clock_mux (.A1(scan_clk0),
    .A2(shift_select),
    .B1(clk),
    .B2(functional_select),
    .Y(core_clk));
 BUFx2_ASAP7_75t_L core_clk_buffer (.A(core_clk),
    .Y(core_clk_leaf));
 AO22x1_ASAP7_75t_R \g_clock_mux[0].u_clock_mux  (.A1(scan_clk0),
    .A2(shift_select),
    .B1(clk),
    .B2(functional_select),
    .Y(\quadrant_clk[0] ));
 AO22x1_ASAP7_75t_R \g_clock_mux[1].u_clock_mux  (.A1(scan_clk1),
    .A2(shift_select),
    .B1(clk),
    .B2(functional_select),
    .Y(\quadrant_clk[1] ));
 AO22x1_ASAP7_75t_R \g_clock_mux[2].u_clock_mux  (.A1(scan_clk2),
    .A2(shift_select),
    .B1(clk),
    .B2(functional_select),
    .Y(\quadrant_clk[2] ));
 AO22x1_ASAP7_75t_R \g_clock_mux[3].u_clock_mux  (.A1(scan_clk3),
    .A2(shift_select),
    .B1(clk),
    .B2(functional_select),
    .Y(\quadrant_clk[3] ));
 TIELOx1_ASAP7_75t_L texture_ready_tie (.L(texture_ready));
 vrf_quadrant u_quadrant0 (.clk(\quadrant_clk[0] ),
    .scan_enable(scan_enable),
    .result_data({op_mask[11],
    op_mask[10],
    op_mask[9],
    op_mask[8],
    op_mask[7],
    op_mask[6],
    op_mask[5],
    op_mask[4],
    op_mask[3],
    op_mask[2],
    op_mask[1],
    op_mask[0]}),
    .scan_in({scan_in[3],
    scan_in[2],
    scan_in[1],
    scan_in[0]}),
    .scan_out({scan_link_3,
    scan_link_2,
    scan_link_1,
    scan_link_0}));
 vrf_quadrant u_quadrant1 (.clk(\quadrant_clk[1] ),
    .scan_enable(scan_enable),
    .result_data({op_mask[23],
    op_mask[22],
    op_mask[21],
    op_mask[20],
    op_mask[19],
    op_mask[18],
    op_mask[17],
    op_mask[16],
    op_mask[15],
    op_mask[14],
    op_mask[13],
    op_mask[12]}),
    .scan_in({scan_in[7],
    scan_in[6],
    scan_in[5],
    scan_in[4]}),
    .scan_out({scan_link_7,
    scan_link_6,
    scan_link_5,
    scan_link_4}));
 vrf_quadrant u_quadrant2 (.clk(\quadrant_clk[2] ),
    .scan_enable(scan_enable),
    .result_data({op_mask[3],
    op_mask[2],
    op_mask[1],
    op_mask[0],
    op_mask[31],
    op_mask[30],
    op_mask[29],
    op_mask[28],
    op_mask[27],
    op_mask[26],
    op_mask[25],
    op_mask[24]}),
    .scan_in({scan_in[11],
    scan_in[10],
    scan_in[9],
    scan_in[8]}),
    .scan_out({scan_link_11,
    scan_link_10,
    scan_link_9,
    scan_link_8}));
 vrf_quadrant u_quadrant3 (.clk(\quadrant_clk[3] ),
    .scan_enable(scan_enable),
    .result_data({op_mask[15],
    op_mask[14],
    op_mask[13],
    op_mask[12],
    op_mask[11],
    op_mask[10],
    op_mask[9],
    op_mask[8],
    op_mask[7],
    op_mask[6],
    op_mask[5],
    op_mask[4]}),
    .scan_in({scan_in[15],
    scan_in[14],
    scan_in[13],
    scan_in[12]}),
    .scan_out({scan_link_15,
    scan_link_14,
    scan_link_13,
    scan_link_12}));
 SDFHx1_ASAP7_75t_L \u_command0.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command0.row_n[0] ),
    .D(op_mask[0]),
    .SE(scan_enable),
    .SI(scan_link_0));
 SDFHx1_ASAP7_75t_L \u_command0.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command0.row_n[1] ),
    .D(op_mask[1]),
    .SE(scan_enable),
    .SI(\u_command0.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(\u_command0.row_n[1] ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \u_command1.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command1.row_n[0] ),
    .D(op_mask[2]),
    .SE(scan_enable),
    .SI(scan_link_1));
 SDFHx1_ASAP7_75t_L \u_command1.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command1.row_n[1] ),
    .D(op_mask[3]),
    .SE(scan_enable),
    .SI(\u_command1.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(\u_command1.row_n[1] ),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L \u_command2.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command2.row_n[0] ),
    .D(op_mask[4]),
    .SE(scan_enable),
    .SI(scan_link_2));
 SDFHx1_ASAP7_75t_L \u_command2.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command2.row_n[1] ),
    .D(op_mask[5]),
    .SE(scan_enable),
    .SI(\u_command2.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(\u_command2.row_n[1] ),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L \u_command3.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command3.row_n[0] ),
    .D(op_mask[6]),
    .SE(scan_enable),
    .SI(scan_link_3));
 SDFHx1_ASAP7_75t_L \u_command3.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command3.row_n[1] ),
    .D(op_mask[7]),
    .SE(scan_enable),
    .SI(\u_command3.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(\u_command3.row_n[1] ),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L \u_command4.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command4.row_n[0] ),
    .D(op_mask[8]),
    .SE(scan_enable),
    .SI(scan_link_4));
 SDFHx1_ASAP7_75t_L \u_command4.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command4.row_n[1] ),
    .D(op_mask[9]),
    .SE(scan_enable),
    .SI(\u_command4.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_4 (.A(\u_command4.row_n[1] ),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L \u_command5.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command5.row_n[0] ),
    .D(op_mask[10]),
    .SE(scan_enable),
    .SI(scan_link_5));
 SDFHx1_ASAP7_75t_L \u_command5.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command5.row_n[1] ),
    .D(op_mask[11]),
    .SE(scan_enable),
    .SI(\u_command5.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_5 (.A(\u_command5.row_n[1] ),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_L \u_command6.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command6.row_n[0] ),
    .D(op_mask[12]),
    .SE(scan_enable),
    .SI(scan_link_6));
 SDFHx1_ASAP7_75t_L \u_command6.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command6.row_n[1] ),
    .D(op_mask[13]),
    .SE(scan_enable),
    .SI(\u_command6.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_6 (.A(\u_command6.row_n[1] ),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L \u_command7.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command7.row_n[0] ),
    .D(op_mask[14]),
    .SE(scan_enable),
    .SI(scan_link_7));
 SDFHx1_ASAP7_75t_L \u_command7.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command7.row_n[1] ),
    .D(op_mask[15]),
    .SE(scan_enable),
    .SI(\u_command7.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_7 (.A(\u_command7.row_n[1] ),
    .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_L \u_command8.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command8.row_n[0] ),
    .D(op_mask[16]),
    .SE(scan_enable),
    .SI(scan_link_8));
 SDFHx1_ASAP7_75t_L \u_command8.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command8.row_n[1] ),
    .D(op_mask[17]),
    .SE(scan_enable),
    .SI(\u_command8.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_8 (.A(\u_command8.row_n[1] ),
    .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_L \u_command9.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command9.row_n[0] ),
    .D(op_mask[18]),
    .SE(scan_enable),
    .SI(scan_link_9));
 SDFHx1_ASAP7_75t_L \u_command9.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command9.row_n[1] ),
    .D(op_mask[19]),
    .SE(scan_enable),
    .SI(\u_command9.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_9 (.A(\u_command9.row_n[1] ),
    .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_L \u_command10.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command10.row_n[0] ),
    .D(op_mask[20]),
    .SE(scan_enable),
    .SI(scan_link_10));
 SDFHx1_ASAP7_75t_L \u_command10.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command10.row_n[1] ),
    .D(op_mask[21]),
    .SE(scan_enable),
    .SI(\u_command10.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_10 (.A(\u_command10.row_n[1] ),
    .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_L \u_command11.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command11.row_n[0] ),
    .D(op_mask[22]),
    .SE(scan_enable),
    .SI(scan_link_11));
 SDFHx1_ASAP7_75t_L \u_command11.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command11.row_n[1] ),
    .D(op_mask[23]),
    .SE(scan_enable),
    .SI(\u_command11.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_11 (.A(\u_command11.row_n[1] ),
    .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_L \u_command12.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command12.row_n[0] ),
    .D(op_mask[24]),
    .SE(scan_enable),
    .SI(scan_link_12));
 SDFHx1_ASAP7_75t_L \u_command12.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command12.row_n[1] ),
    .D(op_mask[25]),
    .SE(scan_enable),
    .SI(\u_command12.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_12 (.A(\u_command12.row_n[1] ),
    .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_L \u_command13.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command13.row_n[0] ),
    .D(op_mask[26]),
    .SE(scan_enable),
    .SI(scan_link_13));
 SDFHx1_ASAP7_75t_L \u_command13.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command13.row_n[1] ),
    .D(op_mask[27]),
    .SE(scan_enable),
    .SI(\u_command13.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_13 (.A(\u_command13.row_n[1] ),
    .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_L \u_command14.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command14.row_n[0] ),
    .D(op_mask[28]),
    .SE(scan_enable),
    .SI(scan_link_14));
 SDFHx1_ASAP7_75t_L \u_command14.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command14.row_n[1] ),
    .D(op_mask[29]),
    .SE(scan_enable),
    .SI(\u_command14.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_14 (.A(\u_command14.row_n[1] ),
    .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_L \u_command15.row[0]$_DFF_P_  (.CLK(core_clk),
    .QN(\u_command15.row_n[0] ),
    .D(op_mask[30]),
    .SE(scan_enable),
    .SI(scan_link_15));
 SDFHx1_ASAP7_75t_L \u_command15.row[1]$_DFF_P_  (.CLK(core_clk_leaf),
    .QN(\u_command15.row_n[1] ),
    .D(op_mask[31]),
    .SE(scan_enable),
    .SI(\u_command15.row_n[0] ));
 BUFx2_ASAP7_75t_L scan_out_buffer_15 (.A(\u_command15.row_n[1] ),
    .Y(scan_out[15]));
endmodule
