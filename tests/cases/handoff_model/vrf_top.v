// Two partitions between the block's ports, standing in for vrf_top: din[0] goes straight into
// partition 0, din[1] through a top register into partition 1
module vrf_top (clk, din, dout);
  input clk;
  input [1:0] din;
  output [1:0] dout;
  wire clk_root;
  wire [1:0] to_quadrant;
  wire [1:0] from_quadrant;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));

  INVx1_ASAP7_75t_R in_buffer0 (.A(din[0]), .Y(to_quadrant[0]));
  vrf_quadrant u_quadrant0 (.clk(clk_root), .d_in(to_quadrant[0]), .q_out(from_quadrant[0]));
  BUFx2_ASAP7_75t_R out_buffer0 (.A(from_quadrant[0]), .Y(dout[0]));

  DFFHQNx1_ASAP7_75t_R launch1 (.CLK(clk_root), .D(din[1]), .QN(to_quadrant[1]));
  vrf_quadrant u_quadrant1 (.clk(clk_root), .d_in(to_quadrant[1]), .q_out(from_quadrant[1]));
  BUFx2_ASAP7_75t_R out_buffer1 (.A(from_quadrant[1]), .Y(dout[1]));
endmodule
