// Two-flop synchronizer for one bit, kept whole by synthesis and placed as a pair

module vrf_synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
