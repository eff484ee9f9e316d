// Behavioural scan flops for the quick scan simulation (scripts/scan_shift_sim.sh -b).
// They evaluate only on the clock edge, where the kit's gate models also evaluate on every D and SI
// change, which is most of the run time while the functional logic toggles during shift. Outputs
// keep the 10 ps clock-to-output delay that stops a zero-delay race behind the clock tree.

`timescale 1ns / 1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule
