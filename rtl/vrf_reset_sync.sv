// Reset synchronizer: asynchronous assertion, two-stage release, bypassed in test mode

module vrf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign sync_reset_n = test_mode ? reset_n : stage2_n;

endmodule
