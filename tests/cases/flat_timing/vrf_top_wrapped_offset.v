// As vrf_top.v, with 2, 4 and 6 more clock buffers in front of partitions 1, 2 and 3
// Written by make_wrapped_offset.py.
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
  wire late_quadrant1_clk0;
  wire late_quadrant1_clk1;
  wire late_quadrant2_clk0;
  wire late_quadrant2_clk1;
  wire late_quadrant2_clk2;
  wire late_quadrant2_clk3;
  wire late_quadrant3_clk0;
  wire late_quadrant3_clk1;
  wire late_quadrant3_clk2;
  wire late_quadrant3_clk3;
  wire late_quadrant3_clk4;
  wire late_quadrant3_clk5;

  INVx1_ASAP7_75t_R functional_select_inv (.A(test_mode), .Y(functional_select));
  AO22x1_ASAP7_75t_R core_clock_mux (.A1(clk), .A2(functional_select), .B1(scan_clk0), .B2(test_mode), .Y(core_clk));

  AO22x1_ASAP7_75t_R quadrant_clock_mux0 (.A1(clk), .A2(functional_select), .B1(scan_clk0), .B2(test_mode), .Y(quadrant_clk[0]));
  DFFHQNx1_ASAP7_75t_R launch0 (.CLK(core_clk), .D(din), .QN(to_quadrant[0]));
  vrf_quadrant u_quadrant0 (.clk(quadrant_clk[0]), .d_in(to_quadrant[0]), .q_out(from_quadrant[0]));
  DFFHQNx1_ASAP7_75t_R capture0 (.CLK(core_clk), .D(from_quadrant[0]), .QN(dout[0]));

  AO22x1_ASAP7_75t_R quadrant_clock_mux1 (.A1(clk), .A2(functional_select), .B1(scan_clk1), .B2(test_mode), .Y(quadrant_clk[1]));
  DFFHQNx1_ASAP7_75t_R launch1 (.CLK(core_clk), .D(din), .QN(to_quadrant[1]));
  BUFx2_ASAP7_75t_R late_quadrant1_buffer0 (.A(quadrant_clk[1]), .Y(late_quadrant1_clk0));
  BUFx2_ASAP7_75t_R late_quadrant1_buffer1 (.A(late_quadrant1_clk0), .Y(late_quadrant1_clk1));
  vrf_quadrant u_quadrant1 (.clk(late_quadrant1_clk1), .d_in(to_quadrant[1]), .q_out(from_quadrant[1]));
  DFFHQNx1_ASAP7_75t_R capture1 (.CLK(core_clk), .D(from_quadrant[1]), .QN(dout[1]));

  AO22x1_ASAP7_75t_R quadrant_clock_mux2 (.A1(clk), .A2(functional_select), .B1(scan_clk2), .B2(test_mode), .Y(quadrant_clk[2]));
  DFFHQNx1_ASAP7_75t_R launch2 (.CLK(core_clk), .D(din), .QN(to_quadrant[2]));
  BUFx2_ASAP7_75t_R late_quadrant2_buffer0 (.A(quadrant_clk[2]), .Y(late_quadrant2_clk0));
  BUFx2_ASAP7_75t_R late_quadrant2_buffer1 (.A(late_quadrant2_clk0), .Y(late_quadrant2_clk1));
  BUFx2_ASAP7_75t_R late_quadrant2_buffer2 (.A(late_quadrant2_clk1), .Y(late_quadrant2_clk2));
  BUFx2_ASAP7_75t_R late_quadrant2_buffer3 (.A(late_quadrant2_clk2), .Y(late_quadrant2_clk3));
  vrf_quadrant u_quadrant2 (.clk(late_quadrant2_clk3), .d_in(to_quadrant[2]), .q_out(from_quadrant[2]));
  DFFHQNx1_ASAP7_75t_R capture2 (.CLK(core_clk), .D(from_quadrant[2]), .QN(dout[2]));

  AO22x1_ASAP7_75t_R quadrant_clock_mux3 (.A1(clk), .A2(functional_select), .B1(scan_clk3), .B2(test_mode), .Y(quadrant_clk[3]));
  DFFHQNx1_ASAP7_75t_R launch3 (.CLK(core_clk), .D(din), .QN(to_quadrant[3]));
  BUFx2_ASAP7_75t_R late_quadrant3_buffer0 (.A(quadrant_clk[3]), .Y(late_quadrant3_clk0));
  BUFx2_ASAP7_75t_R late_quadrant3_buffer1 (.A(late_quadrant3_clk0), .Y(late_quadrant3_clk1));
  BUFx2_ASAP7_75t_R late_quadrant3_buffer2 (.A(late_quadrant3_clk1), .Y(late_quadrant3_clk2));
  BUFx2_ASAP7_75t_R late_quadrant3_buffer3 (.A(late_quadrant3_clk2), .Y(late_quadrant3_clk3));
  BUFx2_ASAP7_75t_R late_quadrant3_buffer4 (.A(late_quadrant3_clk3), .Y(late_quadrant3_clk4));
  BUFx2_ASAP7_75t_R late_quadrant3_buffer5 (.A(late_quadrant3_clk4), .Y(late_quadrant3_clk5));
  vrf_quadrant u_quadrant3 (.clk(late_quadrant3_clk5), .d_in(to_quadrant[3]), .q_out(from_quadrant[3]));
  DFFHQNx1_ASAP7_75t_R capture3 (.CLK(core_clk), .D(from_quadrant[3]), .QN(dout[3]));
endmodule
