// Op queue of one bank, four entries in arrival order

module vrf_op_queue
  import vrf_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        push,
  input  logic [3:0]  push_group,
  input  logic [4:0]  push_source_0,
  input  logic [4:0]  push_source_1,
  input  logic [4:0]  push_source_2,
  input  logic [1:0]  push_source_count,
  input  logic [4:0]  push_destination,
  input  logic [31:0] push_mask,

  input  logic        pop,

  output logic [2:0]  count,
  output logic [3:0]  head_group,
  output logic [4:0]  head_source_0,
  output logic [4:0]  head_source_1,
  output logic [4:0]  head_source_2,
  output logic [1:0]  head_source_count,
  output logic [4:0]  head_destination,
  output logic [31:0] head_mask
);

  localparam int OP_BITS = 4 + 5 + 5 + 5 + 2 + 5 + 32;

  logic [OP_BITS-1:0] entry [QUEUE_DEPTH];
  logic [OP_BITS-1:0] push_op;
  logic [OP_BITS-1:0] head_op;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [QUEUE_DEPTH-1:0] entry_load;
  logic [QUEUE_DEPTH-1:0] entry_clk;

  assign push_op = {push_group, push_source_0, push_source_1, push_source_2,
                    push_source_count, push_destination, push_mask};

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // Entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    assign entry_load[i] = push && (write_pointer == i[1:0]);

    vrf_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_load[i]),
      .test_enable(scan_enable),
      .gated_clk  (entry_clk[i])
    );

    logic [OP_BITS-1:0] op;

    always_ff @(posedge entry_clk[i]) begin
      op <= push_op;
    end

    assign entry[i] = op;
  end

  assign head_op = entry[read_pointer];

  assign {head_group, head_source_0, head_source_1, head_source_2,
          head_source_count, head_destination, head_mask} = head_op;

  // Queue never overflows or underflows
  assert property (@(posedge clk) disable iff (!reset_n) !(push && !pop && count == 3'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (!reset_n) !(pop && count == 3'd0));

endmodule
