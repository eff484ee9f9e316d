// Ring side of the control ring. The 103-bit chain shifts, captures the
// threshold, the enables and the latest counter snapshot, and updates the
// threshold and enable registers. The handshake with the core side never stops.
// Whenever the synchronized acknowledge has caught up with the request, we load
// the transfer register, copy the core's snapshot and flip the request, so data
// moves at both edges of the request.

module vrf_control_ring (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in,
  input  logic        ring_in_shift,
  input  logic        ring_in_capture,
  input  logic        ring_in_update,
  output logic        ring_out,
  output logic        request,
  input  logic        acknowledge,
  output logic [6:0]  transfer_threshold,
  output logic [15:0] transfer_enable,
  input  logic [79:0] snapshot
);

  logic [102:0] chain;
  logic [6:0]   threshold;
  logic [15:0]  enable;
  logic [79:0]  snapshot_copy;
  logic         acknowledge_meta;
  logic         acknowledge_sync;
  logic         exchange;

  // Acknowledge synchronizer
  always_ff @(posedge ring_clk) begin
    acknowledge_meta <= acknowledge;
    acknowledge_sync <= acknowledge_meta;
  end

  // The core has answered the current request level, so its snapshot is
  // held and it reads the transfer register only after the request flips.
  assign exchange = ring_reset_n & (request == acknowledge_sync);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
      snapshot_copy <= '0;
    end else begin
      request <= ~acknowledge_sync;
      if (exchange) begin
        snapshot_copy <= snapshot;
      end
    end
  end

  // Transfer register, not reset so that a ring reset never changes it while the core copies it
  always_ff @(posedge ring_clk) begin
    if (exchange) begin
      transfer_threshold <= threshold;
      transfer_enable <= enable;
    end
  end

  // Chain and registers
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      chain <= '0;
      threshold <= vrf_pkg::THRESHOLD_RESET;
      enable <= '1;
    end else if (ring_in_capture) begin
      chain <= {snapshot_copy, enable, threshold};
    end else if (ring_in_update) begin
      threshold <= chain[6:0];
      enable <= chain[22:7];
    end else if (ring_in_shift) begin
      chain <= {ring_in, chain[102:1]};
    end
  end

  assign ring_out = chain[0];

endmodule
