// Two flops behind one clock buffer, standing in for vrf_quadrant
module vrf_quadrant (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire clk_root;
  wire q_first;
  wire d_last;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_root), .D(d_in), .QN(q_first));
  INVx1_ASAP7_75t_R middle (.A(q_first), .Y(d_last));
  DFFHQNx1_ASAP7_75t_R last (.CLK(clk_root), .D(d_last), .QN(q_out));
endmodule
