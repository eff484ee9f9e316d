// Ring side of the control ring. The 103-bit chain shifts, captures the
// threshold, the enables and the latest counter snapshot, and updates the
// threshold and enable registers. The handshake with the core side never stops.
// Whenever the synchronized acknowledge has caught up with the request, we load
// the transfer register, copy the core's snapshot and flip the request, so data
// moves at both edges of the request.

module vrf_control_ring (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_state_reset_n,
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
  logic         acknowledge_sync;
  logic         answered;
  logic         exchange;

  vrf_synchronizer u_acknowledge_sync (
    .clk     (ring_clk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  // The registers take ring_state_reset_n, which asserts on a ring_clk edge, so that an
  // assertion between edges never leaves some of them reset and others not while the
  // transfer register loads from them.
  assign exchange = ring_state_reset_n & (request == acknowledge_sync);

  // The first answer after a reset is to a request made before it, so its snapshot is
  // stale (or, after power-up, never loaded). We copy snapshots from the second on.
  // The request stops flipping as soon as ring_rst_n asserts, so the core takes no transfer
  // from the two edges before the registers see their reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_state_reset_n) begin
      request <= 1'b0;
      answered <= 1'b0;
      snapshot_copy <= '0;
    end else if (exchange) begin
      if (answered) begin
        snapshot_copy <= snapshot;
      end
      if (ring_reset_n) begin
        request <= ~request;
        answered <= 1'b1;
      end
    end
  end

  // Transfer register. The reset of the request can flip it, and the core then copies this
  // register, so it takes the reset values at the same edge. That edge comes at least a ring
  // cycle after the last flip, when the core's copy has long landed.
  always_ff @(posedge ring_clk) begin
    if (!ring_state_reset_n) begin
      transfer_threshold <= vrf_pkg::THRESHOLD_RESET;
      transfer_enable <= '1;
    end else if (exchange) begin
      transfer_threshold <= threshold;
      transfer_enable <= enable;
    end
  end

  // Chain and registers
  always_ff @(posedge ring_clk) begin
    if (!ring_state_reset_n) begin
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

  // ring_reset_n asserts at once, so ring_out shows the chain's reset value from the
  // assertion on, before the registers see their reset at a ring_clk edge.
  assign ring_out = chain[0] & ring_reset_n;

endmodule
