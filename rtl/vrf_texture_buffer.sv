// Texture return buffer: 64 held returns in four SRAMs, with their metadata in flops.
// A return is given an entry when it is accepted and lands in the input register, whose data
// waits there until a cycle without a drain read lets it into the SRAMs. Its metadata moves
// into the entry one cycle after acceptance, and in that cycle the input register stands in
// for the entry in every compare. A cycle ahead of each issue decision we compare the entries
// with the bank's candidate op and mark the returns that may drain, so the decision itself
// only picks one return for the bank's free write slot.

module vrf_texture_buffer
  import vrf_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_enable,
  input  logic              configured,
  input  logic [6:0]        threshold,

  // Return port
  input  logic              texture_valid,
  output logic              texture_ready,
  input  logic [3:0]        texture_group,
  input  logic [4:0]        texture_register,
  input  logic [31:0]       texture_mask,
  input  logic [1023:0]     texture_data,
  output logic              texture_stall,

  // Queued ops per bank, for ops_ahead of a new return
  input  logic [2:0]        queue_count [BANKS],
  input  logic              issued,

  // Next decision: its bank, which also gives the banks of the decision now and of the last
  // issue, and the rows of the ALU writes pending one and two rotations after its write slot
  input  logic [1:0]        next_bank,
  input  logic              pending_0_valid,
  input  logic [6:0]        pending_0_row,
  input  logic              pending_1_valid,
  input  logic [6:0]        pending_1_row,

  // Next candidate, compared a cycle ahead
  input  logic              next_valid,
  input  logic [3:0]        next_group,
  input  logic [4:0]        next_destination,
  input  logic [4:0]        next_source_0,
  input  logic [4:0]        next_source_1,
  input  logic [4:0]        next_source_2,
  input  logic [2:0]        next_source_used,
  output logic              candidate_hazard,

  // Op input register, compared in the decision cycle for the bypass
  input  logic [3:0]        bypass_group,
  input  logic [4:0]        bypass_destination,
  input  logic [4:0]        bypass_source_0,
  input  logic [4:0]        bypass_source_1,
  input  logic [4:0]        bypass_source_2,
  input  logic [2:0]        bypass_source_used,
  output logic              bypass_hazard,

  // Issue decision
  output logic              threshold_met,
  output logic              eligible_any,
  input  logic              slot_free,
  input  logic              issue,
  input  logic              issue_uses_slot_b,
  output logic              drain,

  // Drain pipeline for the commands
  output logic              drain_1_valid,
  output logic [6:0]        drain_1_row,
  output logic [31:0]       drain_1_mask,
  output logic              drain_2_valid,
  output logic [31:0]       drain_2_mask,
  output logic              drain_3_valid,
  output logic [6:0]        drain_3_row,
  output logic [31:0]       drain_3_mask,

  output logic [QUADRANTS-1:0][QUADRANT_BITS-1:0] read_data
);

  localparam int ENTRIES = TEXTURE_ENTRIES;
  localparam int INDEX_BITS = 6;
  localparam int SPAN = 8;

  // Lowest set bit of a vector, first among groups of eight and then inside the group
  function automatic logic [SPAN-1:0] first_of_span(input logic [SPAN-1:0] vector);
    logic [SPAN-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < SPAN; i++) begin
      below[i] = below[i-1] | vector[i-1];
    end
    return vector & ~below;
  endfunction

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] vector);
    logic [SPAN-1:0] span_any;
    logic [SPAN-1:0] span_first;
    logic [ENTRIES-1:0] result;
    for (int g = 0; g < SPAN; g++) begin
      span_any[g] = |vector[SPAN*g +: SPAN];
    end
    span_first = first_of_span(span_any);
    for (int g = 0; g < SPAN; g++) begin
      result[SPAN*g +: SPAN] = span_first[g] ? first_of_span(vector[SPAN*g +: SPAN]) : '0;
    end
    return result;
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [ENTRIES-1:0] one_hot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (one_hot[i]) begin
        index = index | INDEX_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic touches(
    input logic [3:0] entry_group,
    input logic [4:0] entry_register,
    input logic [3:0] group,
    input logic [4:0] destination,
    input logic [4:0] source_0,
    input logic [4:0] source_1,
    input logic [4:0] source_2,
    input logic [2:0] source_used
  );
    return (entry_group == group)
         & vrf_pkg::names_register(entry_register, destination, source_0, source_1, source_2, source_used);
  endfunction

  // Entry state
  logic [1:0]            entry_lag [ENTRIES];
  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    fresh;
  logic [ENTRIES-1:0]    held;
  logic [ENTRIES-1:0]    entry_draining;
  logic [ENTRIES-1:0]    entry_in_sram;
  logic [ENTRIES-1:0]    entry_blocked;
  logic [ENTRIES-1:0]    entry_has_next;
  logic [INDEX_BITS-1:0] entry_next [ENTRIES];
  logic [2:0]            entry_ops_ahead [ENTRIES];
  logic [3:0]            entry_group [ENTRIES];
  logic [4:0]            entry_register [ENTRIES];
  logic [31:0]           entry_mask [ENTRIES];
  logic [ENTRIES-1:0]    entry_partial;

  logic                  accept;
  logic                  free_exists;
  logic [INDEX_BITS-1:0] free_index;
  logic [ENTRIES-1:0]    free_one_hot;
  logic [6:0]            held_count;

  // Input register
  logic                  input_valid;
  logic                  input_load;
  logic                  input_waiting;
  logic [INDEX_BITS-1:0] input_index;
  logic [1023:0]         input_data;
  logic                  sram_write;
  logic                  sram_read;

  // Return accepted in the last cycle, still in the input register and linked behind the
  // last held return of its register
  logic                  new_valid;
  logic [3:0]            new_group;
  logic [4:0]            new_register;
  logic [31:0]           new_mask;
  logic                  new_partial;
  logic                  new_first;
  logic [ENTRIES-1:0]    tail_hit;
  logic [ENTRIES-1:0]    tail_block;

  // Compare and eligibility
  logic [ENTRIES-1:0]    counts_first;
  logic [ENTRIES-1:0]    candidate_match_next;
  logic [ENTRIES-1:0]    candidate_match;
  logic [ENTRIES-1:0]    bypass_match;
  logic [ENTRIES-1:0]    blocked_next;
  logic [ENTRIES-1:0]    in_sram_next;
  logic [ENTRIES-1:0]    eligible_next;
  logic [ENTRIES-1:0]    eligible;
  logic                  waited_outside;

  // Drain choice and pipeline
  logic [ENTRIES-1:0]    eligible_full;
  logic [ENTRIES-1:0]    eligible_waited;
  logic [ENTRIES-1:0]    select;
  logic                  make_room;
  logic [ENTRIES-1:0]    drain_select;
  logic [ENTRIES-1:0]    drain_0_select;
  logic                  drain_0_valid;
  logic [INDEX_BITS-1:0] drain_0_index;
  logic [3:0]            drain_0_group;
  logic [4:0]            drain_0_register;
  logic [31:0]           drain_0_mask;
  logic                  drain_0_has_next;
  logic [INDEX_BITS-1:0] drain_0_next;
  logic [ENTRIES-1:0]    unblock;
  logic [INDEX_BITS-1:0] drain_1_index;
  logic [INDEX_BITS-1:0] drain_2_index;
  logic [6:0]            drain_2_row;
  logic [ENTRIES-1:0]    release_entry;

  // Acceptance and free entry
  assign accept = texture_valid & texture_ready;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_one_hot
    assign free_one_hot[i] = (free_index == INDEX_BITS'(i));
    assign release_entry[i] = drain_2_valid & (drain_2_index == INDEX_BITS'(i));
  end

  // Free entry and ready. Both outcomes, with and without an acceptance, are registered, and
  // the registered acceptance picks one, so the acceptance reaches them only through its flop.
  // The free entry stays until a return takes it. A drain read in the next cycle keeps a
  // waiting arrival in the input register, so the port closes only when the register will
  // be busy then.
  logic [ENTRIES-1:0]    other_free;
  logic                  other_exists;
  logic                  kept_exists;
  logic [INDEX_BITS-1:0] kept_index;
  logic                  next_exists;
  logic [INDEX_BITS-1:0] next_index;
  logic                  ready_if_idle;
  logic                  ready_if_accept;
  logic [6:0]            held_after_drain;

  assign other_free = ~held & ~free_one_hot;
  assign other_exists = |other_free;
  assign held_after_drain = held_count - {6'd0, drain_2_valid};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      kept_exists <= 1'b0;
      kept_index <= '0;
      next_exists <= 1'b0;
      next_index <= '0;
      ready_if_idle <= 1'b0;
      ready_if_accept <= 1'b0;
      held_count <= '0;
      texture_stall <= 1'b0;
    end else begin
      kept_exists <= free_exists;
      kept_index <= free_index;
      next_exists <= other_exists;
      next_index <= encode(first_one(other_free));
      ready_if_idle <= configured & (free_exists | other_exists)
                     & ~(input_valid & drain_2_valid & drain_1_valid);
      ready_if_accept <= configured & other_exists & ~drain_1_valid;
      held_count <= new_valid ? held_after_drain + 7'd1 : held_after_drain;
      texture_stall <= texture_valid & ~texture_ready;
    end
  end

  assign free_exists = next_exists | (kept_exists & ~new_valid);
  assign free_index = (kept_exists & ~new_valid) ? kept_index : next_index;
  assign texture_ready = new_valid ? ready_if_accept : ready_if_idle;

  assign threshold_met = (held_count >= threshold);

  // An accepted return holds its entry from the next cycle on, first as the fresh entry and
  // then by its valid flop.
  assign held = entry_valid | fresh;

  // Input register and SRAM port
  assign sram_read = drain_2_valid;
  assign sram_write = input_valid & ~drain_2_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      new_valid <= 1'b0;
      input_waiting <= 1'b0;
    end else begin
      new_valid <= accept;
      input_waiting <= input_valid & drain_2_valid;
    end
  end

  assign input_valid = new_valid | input_waiting;

  // The input register loads in every cycle except those in which it holds a return that waits
  // for the SRAM, and no return is accepted then. Its enable so comes from registers alone: one
  // taken from texture_valid has to fan out to 1,100 flops along the strip after the 550 ps input
  // budget, and missed by 99 ps at placement. Contents without new_valid are never used.
  assign input_load = ~(input_valid & drain_2_valid);

  always_ff @(posedge clk) begin
    if (input_load) begin
      input_index <= free_index;
      input_data <= texture_data;
      new_group <= texture_group;
      new_register <= texture_register;
      new_mask <= texture_mask;
    end
  end

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_sram
    vrf_sram u_sram (
      .clk         (clk),
      .scan_enable (scan_enable),
      .chip_enable (sram_read | sram_write),
      .write_enable(sram_write),
      .address     (sram_read ? drain_2_index : input_index),
      .write_data  (input_data[QUADRANT_BITS*q +: QUADRANT_BITS]),
      .read_data   (read_data[q])
    );
  end

  // Return in the input register. Its ops_ahead is the queue of its bank now plus an issue
  // into that bank in the last cycle, so it counts first when both are zero.
  always_comb begin
    new_partial = 1'b0;
    for (int q = 0; q < QUADRANTS; q++) begin
      new_partial = new_partial | ((|new_mask[QUADRANT_LANES*q +: QUADRANT_LANES])
                                 & ~(&new_mask[QUADRANT_LANES*q +: QUADRANT_LANES]));
    end
  end

  assign new_first = new_valid & (queue_count[new_group[1:0]] == 3'd0)
                   & ~(issued & (new_group[1:0] == next_bank + 2'd2));

  // Link behind the last held return of the register
  for (genvar i = 0; i < ENTRIES; i++) begin : g_tail
    assign fresh[i] = new_valid & (input_index == INDEX_BITS'(i));
    assign tail_hit[i] = new_valid & entry_valid[i] & ~entry_draining[i] & ~entry_has_next[i]
                       & (entry_group[i] == new_group) & (entry_register[i] == new_register);
    assign tail_block[i] = fresh[i] & (|tail_hit);
  end

  // Entry metadata
  for (genvar i = 0; i < ENTRIES; i++) begin : g_metadata
    logic        metadata_clk;
    logic [3:0]  group;
    logic [4:0]  register;
    logic [31:0] mask;
    logic        partial;

    vrf_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (fresh[i]),
      .test_enable(scan_enable),
      .gated_clk  (metadata_clk)
    );

    always_ff @(posedge metadata_clk) begin
      group <= new_group;
      register <= new_register;
      mask <= new_mask;
      partial <= new_partial;
    end

    assign entry_group[i] = group;
    assign entry_lag[i] = group[1:0] - next_bank;
    assign entry_register[i] = register;
    assign entry_mask[i] = mask;
    assign entry_partial[i] = partial;
  end

  // Entry state. A released entry is left clean, so that acceptance only sets valid.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_state
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[i] <= 1'b0;
      end else if (fresh[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (release_entry[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_ops_ahead[i] <= '0;
      end else if (fresh[i]) begin
        entry_ops_ahead[i] <= queue_count[new_group[1:0]];
      end else if (issued && entry_lag[i] == 2'd2 && entry_ops_ahead[i] != 3'd0) begin
        entry_ops_ahead[i] <= entry_ops_ahead[i] - 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n || release_entry[i]) begin
        entry_draining[i] <= 1'b0;
        entry_in_sram[i] <= 1'b0;
        entry_blocked[i] <= 1'b0;
        entry_has_next[i] <= 1'b0;
      end else begin
        if (drain_select[i]) begin
          entry_draining[i] <= 1'b1;
        end
        entry_in_sram[i] <= in_sram_next[i];
        entry_blocked[i] <= blocked_next[i];
        if (tail_hit[i]) begin
          entry_has_next[i] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (tail_hit[i]) begin
        entry_next[i] <= input_index;
      end
    end
  end

  // Returns that count for a candidate: held, not yet draining, and accepted after every op
  // ahead of it. A return accepted in this cycle never counts for the next candidate, which
  // was accepted before it. The fresh entry's metadata lands at the end of this cycle, so its
  // compares are made once on the input register.
  logic new_candidate_match;
  logic new_bypass_match;
  logic new_eligible;
  logic stored_bypass_match;

  assign new_candidate_match = next_valid & new_first
    & touches(new_group, new_register, next_group, next_destination,
              next_source_0, next_source_1, next_source_2, next_source_used);

  assign new_bypass_match = new_first
    & touches(new_group, new_register, bypass_group, bypass_destination,
              bypass_source_0, bypass_source_1, bypass_source_2, bypass_source_used);

  assign new_eligible = new_first & (new_group[1:0] == next_bank)
    & ~(pending_0_valid & ({new_group[3:2], new_register} == pending_0_row))
    & ~(pending_1_valid & ({new_group[3:2], new_register} == pending_1_row));

  // A stored entry's bank is compared once, as its lag behind the next decision's bank. Lag 0
  // is the next decision and its candidate, lag 3 the decision now, which is the only bank
  // whose bypass hazard is used, and lag 2 the bank of the last issue.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    logic counts_next;

    assign counts_first[i] = entry_valid[i] & ~entry_draining[i] & (entry_ops_ahead[i] == 3'd0);
    assign counts_next = counts_first[i] & (entry_lag[i] == 2'd0);

    assign candidate_match_next[i] = (fresh[i] & new_candidate_match)
      | (next_valid & counts_next & (entry_group[i][3:2] == next_group[3:2])
         & vrf_pkg::names_register(entry_register[i], next_destination,
                 next_source_0, next_source_1, next_source_2, next_source_used));

    assign bypass_match[i] = counts_first[i] & (entry_lag[i] == 2'd3)
      & (entry_group[i][3:2] == bypass_group[3:2])
      & vrf_pkg::names_register(entry_register[i], bypass_destination,
              bypass_source_0, bypass_source_1, bypass_source_2, bypass_source_used);

    // Drain eligibility for the next decision
    assign unblock[i] = drain_0_valid & drain_0_has_next & (drain_0_next == INDEX_BITS'(i));
    assign blocked_next[i] = (entry_blocked[i] & ~unblock[i]) | tail_block[i];
    assign in_sram_next[i] = entry_in_sram[i] | (sram_write & (input_index == INDEX_BITS'(i)));

    assign eligible_next[i] = ~blocked_next[i] & in_sram_next[i]
      & ((fresh[i] & new_eligible)
         | (counts_next
            & ~(pending_0_valid & ({entry_group[i][3:2], entry_register[i]} == pending_0_row))
            & ~(pending_1_valid & ({entry_group[i][3:2], entry_register[i]} == pending_1_row))));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_match <= '0;
      eligible <= '0;
      eligible_any <= 1'b0;
      waited_outside <= 1'b0;
    end else begin
      candidate_match <= candidate_match_next;
      eligible <= eligible_next;
      eligible_any <= |eligible_next;
      waited_outside <= |(candidate_match_next & ~in_sram_next);
    end
  end

  assign candidate_hazard = |candidate_match;
  assign stored_bypass_match = |bypass_match;
  assign bypass_hazard = new_bypass_match | stored_bypass_match;

  // Drain choice. A return that the candidate waits for goes first, and a partial return
  // needs slot B for its merge read, so it can't drain beside an issuing op with two sources.
  // Only the compare made a cycle ahead gives the preference, to keep the bypass compare out
  // of the choice, so a candidate from the bypass gets it from its bank's next rotation on.
  assign eligible_full = eligible & ~entry_partial;
  assign eligible_waited = eligible & candidate_match;

  // A return that the candidate waits for but that is still in the input register stays there
  // while drains read in every cycle, and never becomes eligible. When the drains under way
  // take the SRAMs in this cycle and the next two, we give up this decision's drain, so that
  // the return is written three cycles on and can drain in the bank's next rotation.
  assign make_room = waited_outside & ~(|eligible_waited) & drain_0_valid & drain_1_valid & drain_2_valid;

  always_comb begin
    if (issue) begin
      select = issue_uses_slot_b ? first_one(eligible_full) : first_one(eligible);
    end else if (|eligible_waited) begin
      select = first_one(eligible_waited);
    end else begin
      select = first_one(eligible);
    end
  end

  assign drain_select = (slot_free & ~make_room) ? select : '0;
  assign drain = |drain_select;

  // Drain stage 0: entry chosen, metadata read out and the next return of its register released
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_0_select <= '0;
    end else begin
      drain_0_select <= drain_select;
    end
  end

  assign drain_0_valid = |drain_0_select;
  assign drain_0_index = encode(drain_0_select);

  always_comb begin
    drain_0_group = '0;
    drain_0_register = '0;
    drain_0_mask = '0;
    drain_0_has_next = 1'b0;
    drain_0_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (drain_0_select[i]) begin
        drain_0_group = drain_0_group | entry_group[i];
        drain_0_register = drain_0_register | entry_register[i];
        drain_0_mask = drain_0_mask | entry_mask[i];
        drain_0_has_next = drain_0_has_next | entry_has_next[i];
        drain_0_next = drain_0_next | entry_next[i];
      end
    end
  end

  // Drain stages 1 to 3: merge read, SRAM read, write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_1_valid <= 1'b0;
      drain_2_valid <= 1'b0;
      drain_3_valid <= 1'b0;
    end else begin
      drain_1_valid <= drain_0_valid;
      drain_2_valid <= drain_1_valid;
      drain_3_valid <= drain_2_valid;
    end
  end

  always_ff @(posedge clk) begin
    drain_1_index <= drain_0_index;
    drain_1_row <= {drain_0_group[3:2], drain_0_register};
    drain_1_mask <= drain_0_mask;
    drain_2_index <= drain_1_index;
    drain_2_row <= drain_1_row;
    drain_2_mask <= drain_1_mask;
    drain_3_row <= drain_2_row;
    drain_3_mask <= drain_2_mask;
  end

  // Buffer invariants
  assert property (@(posedge clk) disable iff (!reset_n) !accept || free_exists && !held[free_index]);
  assert property (@(posedge clk) disable iff (!reset_n) !(accept && input_valid && drain_2_valid));
  assert property (@(posedge clk) disable iff (!reset_n) (drain_select & ~eligible) == '0);
  assert property (@(posedge clk) disable iff (!reset_n) (drain_select & (drain_select - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!reset_n) (tail_hit & (tail_hit - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!reset_n) held_count <= 7'(ENTRIES));

endmodule
