module shift_small (clk,
    scan_enable,
    scan_in,
    scan_out);
 input clk;
 input scan_enable;
 input scan_in;
 output scan_out;

 wire d0;
 wire q0;
 wire [3:0] state_q;
 wire \u_core.state[2] ;

 SDFHx1_ASAP7_75t_R \u_core.state[0]$_DFF_P_  (.CLK(clk),
    .D(d0),
    .QN(q0),
    .SE(scan_enable),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \u_core.state[1]$_DFF_P_  (.CLK(clk),
    .D(q0),
    .QN(state_q[1]),
    .SE(scan_enable),
    .SI(q0));
 SDFHx2_ASAP7_75t_SL \u_core.state[2]$_DFF_P_  (.CLK(clk),
    .D(state_q[1]),
    .QN(\u_core.state[2] ),
    .SE(scan_enable),
    .SI(state_q[1]));
 DFFHQNx1_ASAP7_75t_R \u_core.state[3]$_DFF_P_  (.CLK(clk),
    .D(\u_core.state[2] ),
    .QN());
 INVx1_ASAP7_75t_R u_invert (.A(state_q[1]),
    .Y(d0));
 BUFx2_ASAP7_75t_R u_out (.A(\u_core.state[2] ),
    .Y(scan_out));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
