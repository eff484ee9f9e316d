// Core side of the control ring. The five stall counters count here, and at
// every edge of the synchronized request we copy the ring's transfer register
// into the core's threshold and enables, take a snapshot of the counters for
// the ring, and let the acknowledge follow. The handshake flops have no reset,
// so a core reset never breaks a transfer the ring is in the middle of.

module vrf_ring_core (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        counter_reset_n,
  input  logic        request,
  output logic        acknowledge,
  input  logic [6:0]  transfer_threshold,
  input  logic [15:0] transfer_enable,
  output logic [79:0] snapshot,
  output logic [6:0]  threshold,
  output logic [15:0] enable,
  output logic        configured,
  input  logic        count_op_stall,
  input  logic        count_texture_stall,
  input  logic        count_hazard_stall,
  input  logic        count_texture_slot,
  input  logic        count_dropped_op
);

  logic             request_sync;
  logic             exchange;
  logic [4:0]       count_event;
  logic [4:0][15:0] counter;

  vrf_synchronizer u_request_sync (
    .clk     (clk),
    .data_in (request),
    .data_out(request_sync)
  );

  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign exchange = request_sync ^ acknowledge;

  // Snapshot, not reset so that a core reset never changes it while the ring copies it
  always_ff @(posedge clk) begin
    if (exchange) begin
      snapshot <= counter;
    end
  end

  // Core copy of threshold and enables
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold <= vrf_pkg::THRESHOLD_RESET;
      enable <= '1;
      configured <= 1'b0;
    end else if (exchange) begin
      threshold <= transfer_threshold;
      enable <= transfer_enable;
      configured <= 1'b1;
    end
  end

  // Saturating counters, in the field order of the chain. They take counter_reset_n, which
  // asserts on a clk edge, so that the snapshot never copies a counter that is reset in
  // some bits and not yet in others.
  assign count_event = {count_dropped_op, count_texture_slot, count_hazard_stall, count_texture_stall, count_op_stall};

  always_ff @(posedge clk) begin
    if (!counter_reset_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < 5; index++) begin
        if (count_event[index] && counter[index] != 16'hffff) begin
          counter[index] <= counter[index] + 16'd1;
        end
      end
    end
  end

endmodule
