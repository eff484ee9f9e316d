// Four partitions on their own clock muxes, standing in for vrf_top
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

  INVx1_ASAP7_75t_R functional_select_inv (.A(test_mode), .Y(functional_select));
  AO22x1_ASAP7_75t_R core_clock_mux (.A1(clk), .A2(functional_select), .B1(scan_clk0), .B2(test_mode), .Y(core_clk));

  AO22x1_ASAP7_75t_R quadrant_clock_mux0 (.A1(clk), .A2(functional_select), .B1(scan_clk0), .B2(test_mode), .Y(quadrant_clk[0]));
  DFFHQNx1_ASAP7_75t_R launch0 (.CLK(core_clk), .D(din), .QN(to_quadrant[0]));
  vrf_quadrant u_quadrant0 (.clk(quadrant_clk[0]), .d_in(to_quadrant[0]), .q_out(from_quadrant[0]));
  DFFHQNx1_ASAP7_75t_R capture0 (.CLK(core_clk), .D(from_quadrant[0]), .QN(dout[0]));

  AO22x1_ASAP7_75t_R quadrant_clock_mux1 (.A1(clk), .A2(functional_select), .B1(scan_clk1), .B2(test_mode), .Y(quadrant_clk[1]));
  DFFHQNx1_ASAP7_75t_R launch1 (.CLK(core_clk), .D(din), .QN(to_quadrant[1]));
  vrf_quadrant u_quadrant1 (.clk(quadrant_clk[1]), .d_in(to_quadrant[1]), .q_out(from_quadrant[1]));
  DFFHQNx1_ASAP7_75t_R capture1 (.CLK(core_clk), .D(from_quadrant[1]), .QN(dout[1]));

  AO22x1_ASAP7_75t_R quadrant_clock_mux2 (.A1(clk), .A2(functional_select), .B1(scan_clk2), .B2(test_mode), .Y(quadrant_clk[2]));
  DFFHQNx1_ASAP7_75t_R launch2 (.CLK(core_clk), .D(din), .QN(to_quadrant[2]));
  vrf_quadrant u_quadrant2 (.clk(quadrant_clk[2]), .d_in(to_quadrant[2]), .q_out(from_quadrant[2]));
  DFFHQNx1_ASAP7_75t_R capture2 (.CLK(core_clk), .D(from_quadrant[2]), .QN(dout[2]));

  AO22x1_ASAP7_75t_R quadrant_clock_mux3 (.A1(clk), .A2(functional_select), .B1(scan_clk3), .B2(test_mode), .Y(quadrant_clk[3]));
  DFFHQNx1_ASAP7_75t_R launch3 (.CLK(core_clk), .D(din), .QN(to_quadrant[3]));
  vrf_quadrant u_quadrant3 (.clk(quadrant_clk[3]), .d_in(to_quadrant[3]), .q_out(from_quadrant[3]));
  DFFHQNx1_ASAP7_75t_R capture3 (.CLK(core_clk), .D(from_quadrant[3]), .QN(dout[3]));
endmodule
