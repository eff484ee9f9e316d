// As vrf_top.v, with eight more clock buffers in front of u_quadrant2 and eight in front of capture1
module vrf_top (clk, scan_clk0, scan_clk1, scan_clk2, scan_clk3, test_mode, din, dout);
  input clk;
  input scan_clk0;
  input scan_clk1;
  input scan_clk2;
  input scan_clk3;
  input test_mode;
  input din;
  output [3:0] dout;
  wire functional_select;
  wire core_clk;
  wire [3:0] quadrant_clk;
  wire [3:0] to_quadrant;
  wire [3:0] from_quadrant;
  wire late_quadrant_clk1;
  wire late_quadrant_clk2;
  wire late_quadrant_clk3;
  wire late_quadrant_clk4;
  wire late_quadrant_clk5;
  wire late_quadrant_clk6;
  wire late_quadrant_clk7;
  wire late_capture_clk;
  wire late_capture_clk1;
  wire late_capture_clk2;
  wire late_capture_clk3;
  wire late_capture_clk4;
  wire late_capture_clk5;
  wire late_capture_clk6;
  wire late_capture_clk7;
  wire quadrant2_mux_clk;

  INVx1_ASAP7_75t_R functional_select_inv (.A(test_mode), .Y(functional_select));
  AO22x1_ASAP7_75t_R core_clock_mux (.A1(clk), .A2(functional_select), .B1(scan_clk0), .B2(test_mode), .Y(core_clk));
  BUFx2_ASAP7_75t_R late_capture_buffer0 (.A(core_clk), .Y(late_capture_clk1));
  BUFx2_ASAP7_75t_R late_capture_buffer1 (.A(late_capture_clk1), .Y(late_capture_clk2));
  BUFx2_ASAP7_75t_R late_capture_buffer2 (.A(late_capture_clk2), .Y(late_capture_clk3));
  BUFx2_ASAP7_75t_R late_capture_buffer3 (.A(late_capture_clk3), .Y(late_capture_clk4));
  BUFx2_ASAP7_75t_R late_capture_buffer4 (.A(late_capture_clk4), .Y(late_capture_clk5));
  BUFx2_ASAP7_75t_R late_capture_buffer5 (.A(late_capture_clk5), .Y(late_capture_clk6));
  BUFx2_ASAP7_75t_R late_capture_buffer6 (.A(late_capture_clk6), .Y(late_capture_clk7));
  BUFx2_ASAP7_75t_R late_capture_buffer7 (.A(late_capture_clk7), .Y(late_capture_clk));

  AO22x1_ASAP7_75t_R quadrant_clock_mux0 (.A1(clk), .A2(functional_select), .B1(scan_clk0), .B2(test_mode), .Y(quadrant_clk[0]));
  DFFHQNx1_ASAP7_75t_R launch0 (.CLK(core_clk), .D(din), .QN(to_quadrant[0]));
  vrf_quadrant u_quadrant0 (.clk(quadrant_clk[0]), .d_in(to_quadrant[0]), .q_out(from_quadrant[0]));
  DFFHQNx1_ASAP7_75t_R capture0 (.CLK(core_clk), .D(from_quadrant[0]), .QN(dout[0]));

  AO22x1_ASAP7_75t_R quadrant_clock_mux1 (.A1(clk), .A2(functional_select), .B1(scan_clk1), .B2(test_mode), .Y(quadrant_clk[1]));
  DFFHQNx1_ASAP7_75t_R launch1 (.CLK(core_clk), .D(din), .QN(to_quadrant[1]));
  vrf_quadrant u_quadrant1 (.clk(quadrant_clk[1]), .d_in(to_quadrant[1]), .q_out(from_quadrant[1]));
  DFFHQNx1_ASAP7_75t_R capture1 (.CLK(late_capture_clk), .D(from_quadrant[1]), .QN(dout[1]));

  AO22x1_ASAP7_75t_R quadrant_clock_mux2 (.A1(clk), .A2(functional_select), .B1(scan_clk2), .B2(test_mode), .Y(quadrant2_mux_clk));
  BUFx2_ASAP7_75t_R late_quadrant_buffer0 (.A(quadrant2_mux_clk), .Y(late_quadrant_clk1));
  BUFx2_ASAP7_75t_R late_quadrant_buffer1 (.A(late_quadrant_clk1), .Y(late_quadrant_clk2));
  BUFx2_ASAP7_75t_R late_quadrant_buffer2 (.A(late_quadrant_clk2), .Y(late_quadrant_clk3));
  BUFx2_ASAP7_75t_R late_quadrant_buffer3 (.A(late_quadrant_clk3), .Y(late_quadrant_clk4));
  BUFx2_ASAP7_75t_R late_quadrant_buffer4 (.A(late_quadrant_clk4), .Y(late_quadrant_clk5));
  BUFx2_ASAP7_75t_R late_quadrant_buffer5 (.A(late_quadrant_clk5), .Y(late_quadrant_clk6));
  BUFx2_ASAP7_75t_R late_quadrant_buffer6 (.A(late_quadrant_clk6), .Y(late_quadrant_clk7));
  BUFx2_ASAP7_75t_R late_quadrant_buffer7 (.A(late_quadrant_clk7), .Y(quadrant_clk[2]));
  DFFHQNx1_ASAP7_75t_R launch2 (.CLK(core_clk), .D(din), .QN(to_quadrant[2]));
  vrf_quadrant u_quadrant2 (.clk(quadrant_clk[2]), .d_in(to_quadrant[2]), .q_out(from_quadrant[2]));
  DFFHQNx1_ASAP7_75t_R capture2 (.CLK(core_clk), .D(from_quadrant[2]), .QN(dout[2]));

  AO22x1_ASAP7_75t_R quadrant_clock_mux3 (.A1(clk), .A2(functional_select), .B1(scan_clk3), .B2(test_mode), .Y(quadrant_clk[3]));
  DFFHQNx1_ASAP7_75t_R launch3 (.CLK(core_clk), .D(din), .QN(to_quadrant[3]));
  vrf_quadrant u_quadrant3 (.clk(quadrant_clk[3]), .d_in(to_quadrant[3]), .q_out(from_quadrant[3]));
  DFFHQNx1_ASAP7_75t_R capture3 (.CLK(core_clk), .D(from_quadrant[3]), .QN(dout[3]));
endmodule
