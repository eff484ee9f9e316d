// Sequencer: op queues, issue decision, write-slot arbitration and the commands to the partitions.
// In every cycle we decide for the bank whose slot A comes three edges later whether its candidate
// issues, and which held return takes the write slot of the same rotation when no ALU result owns
// it. Issued ops then walk down a 16-stage pipeline whose stages drive the reads, collector loads,
// operand load and write of each op at fixed distances from its slot A.

module vrf_sequencer
  import vrf_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_enable,

  // Core copy of the ring registers
  input  logic [6:0]        threshold,
  input  logic [15:0]       enable,
  input  logic              configured,

  // Decoded op
  input  logic              op_valid,
  output logic              op_ready,
  input  logic [3:0]        op_group,
  input  logic [4:0]        op_source_0,
  input  logic [4:0]        op_source_1,
  input  logic [4:0]        op_source_2,
  input  logic [1:0]        op_source_count,
  input  logic [4:0]        op_destination,
  input  logic [31:0]       op_mask,

  // Texture return
  input  logic              texture_valid,
  output logic              texture_ready,
  input  logic [3:0]        texture_group,
  input  logic [4:0]        texture_register,
  input  logic [31:0]       texture_mask,
  input  logic [1023:0]     texture_data,

  // Operand sideband
  output logic              operand_valid,
  output logic [3:0]        operand_group,
  output logic [4:0]        operand_destination,

  // Commands for the next cycle, per quadrant where they differ
  output logic [QUADRANTS-1:0][BANKS-1:0]          next_read,
  output logic [QUADRANTS-1:0][BANKS-1:0]          next_write,
  output logic [BANKS*ROW_BITS-1:0]                next_row,
  output logic [QUADRANTS-1:0][QUADRANT_LANES-1:0] next_write_mask,
  output logic                                     next_write_texture,
  output logic [QUADRANTS-1:0]                     next_texture_load,
  output logic                                     next_collect_a,
  output logic [1:0]                               next_collect_a_bank,
  output logic [ENTRY_BITS-1:0]                    next_collect_a_entry,
  output logic                                     next_collect_b,
  output logic [1:0]                               next_collect_b_bank,
  output logic [ENTRY_BITS-1:0]                    next_collect_b_entry,
  output logic                                     next_operand_load,
  output logic [ENTRY_BITS-1:0]                    next_operand_a_entry,
  output logic [ENTRY_BITS-1:0]                    next_operand_b_entry,
  output logic [1:0]                               next_operand_c_bank,
  output logic [QUADRANTS-1:0][QUADRANT_BITS-1:0]  texture_write_data,

  // Counter pulses
  output logic              count_op_stall,
  output logic              count_texture_stall,
  output logic              count_hazard_stall,
  output logic              count_texture_slot,
  output logic              count_dropped_op
);

  localparam int STAGES = 16;
  localparam bit SINGLE_ENTRY = (COLLECTOR_ENTRIES == 1);
  localparam int FAIRNESS_REFUSALS = 3;
  localparam int REFUSAL_BITS = $clog2(FAIRNESS_REFUSALS + 1);

  // An older op whose write to a register is still pending conflicts with a candidate that
  // reads or writes that register. Ops with an all-zero mask write nothing.
  function automatic logic conflicts(
    input logic        older_valid,
    input logic [3:0]  older_group,
    input logic [4:0]  older_destination,
    input logic [31:0] older_mask,
    input logic [3:0]  group,
    input logic [4:0]  destination,
    input logic [4:0]  source_0,
    input logic [4:0]  source_1,
    input logic [4:0]  source_2,
    input logic [2:0]  source_used
  );
    return older_valid & (|older_mask) & (older_group == group)
         & vrf_pkg::names_register(older_destination, destination, source_0, source_1, source_2, source_used);
  endfunction

  function automatic logic [2:0] used_sources(input logic [1:0] source_count);
    return {source_count == 2'd3, source_count >= 2'd2, source_count != 2'd0};
  endfunction

  function automatic logic partial(input logic [QUADRANT_LANES-1:0] slice);
    return (|slice) & ~(&slice);
  endfunction

  function automatic logic any_partial(input logic [31:0] mask);
    logic result;
    result = 1'b0;
    for (int q = 0; q < QUADRANTS; q++) begin
      result = result | partial(mask[QUADRANT_LANES*q +: QUADRANT_LANES]);
    end
    return result;
  endfunction

  // Rotation phase: the decision in this cycle is for bank phase + 3
  logic [1:0] phase;
  logic [1:0] decision_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign decision_bank = phase + 2'd3;

  // Op input register
  logic        op_accept;
  logic        input_valid;
  logic [3:0]  input_group;
  logic [4:0]  input_source_0;
  logic [4:0]  input_source_1;
  logic [4:0]  input_source_2;
  logic [1:0]  input_source_count;
  logic [4:0]  input_destination;
  logic [31:0] input_mask;
  logic        input_clk;
  logic        input_enabled;
  logic        input_live;
  logic [1:0]  input_bank;

  assign op_accept = op_valid & op_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= op_accept;
    end
  end

  vrf_clock_gate u_input_clock_gate (
    .clk        (clk),
    .enable     (op_accept),
    .test_enable(scan_enable),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_group <= op_group;
    input_source_0 <= op_source_0;
    input_source_1 <= op_source_1;
    input_source_2 <= op_source_2;
    input_source_count <= op_source_count;
    input_destination <= op_destination;
    input_mask <= op_mask;
  end

  assign input_enabled = enable[input_group];
  assign input_live = input_valid & input_enabled;
  assign input_bank = input_group[1:0];
  assign count_dropped_op = input_valid & ~input_enabled;

  // Bank queues
  logic        issue;
  logic        candidate_valid;
  logic [BANKS-1:0] queue_push;
  logic [BANKS-1:0] queue_pop;
  logic [2:0]  queue_count [BANKS];
  logic [3:0]  head_group [BANKS];
  logic [4:0]  head_source_0 [BANKS];
  logic [4:0]  head_source_1 [BANKS];
  logic [4:0]  head_source_2 [BANKS];
  logic [1:0]  head_source_count [BANKS];
  logic [4:0]  head_destination [BANKS];
  logic [31:0] head_mask [BANKS];
  logic [2:0]  ops_before [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    // An op that issues from the input register never enters its queue.
    assign queue_push[b] = input_live & (input_bank == b[1:0])
                         & ~(issue & ~candidate_valid & (decision_bank == b[1:0]));
    assign queue_pop[b] = issue & candidate_valid & (decision_bank == b[1:0]);
    assign ops_before[b] = queue_count[b] + {2'd0, input_live & (input_bank == b[1:0])};

    vrf_op_queue u_queue (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_enable      (scan_enable),
      .push             (queue_push[b]),
      .push_group       (input_group),
      .push_source_0    (input_source_0),
      .push_source_1    (input_source_1),
      .push_source_2    (input_source_2),
      .push_source_count(input_source_count),
      .push_destination (input_destination),
      .push_mask        (input_mask),
      .pop              (queue_pop[b]),
      .count            (queue_count[b]),
      .head_group       (head_group[b]),
      .head_source_0    (head_source_0[b]),
      .head_source_1    (head_source_1[b]),
      .head_source_2    (head_source_2[b]),
      .head_source_count(head_source_count[b]),
      .head_destination (head_destination[b]),
      .head_mask        (head_mask[b])
    );
  end

  // Issue pipeline. In cycle n, stage k holds the op whose slot A is edge n + 2 - k. Stages
  // 3, 7 and 11 are then the ops issued 4, 8 and 12 edges before the slot being decided, in
  // the same bank, and stage 11 owns the write slot of that slot's rotation.
  logic        stage_valid [STAGES];
  logic [3:0]  stage_group [STAGES];
  logic [4:0]  stage_destination [STAGES];
  logic [31:0] stage_mask [STAGES];
  logic [1:0]  stage_source_count [4];
  logic [ENTRY_BITS-1:0] stage_entry [5];
  logic [4:0]  stage_source_0;
  logic [4:0]  stage_source_1 [2];
  logic [4:0]  stage_source_2 [3];

  // Next candidate: the queue head of the next decision's bank, or the op about to enter it
  logic [1:0]  next_bank;
  logic        next_from_queue;
  logic        next_valid;
  logic [3:0]  next_group;
  logic [4:0]  next_source_0;
  logic [4:0]  next_source_1;
  logic [4:0]  next_source_2;
  logic [1:0]  next_source_count;
  logic [4:0]  next_destination;
  logic [31:0] next_mask;
  logic [2:0]  next_used;
  logic        next_alu_hazard;

  assign next_bank = phase;
  assign next_from_queue = (queue_count[next_bank] != 3'd0);
  assign next_valid = next_from_queue | (input_live & (input_bank == next_bank));

  always_comb begin
    if (next_from_queue) begin
      next_group = head_group[next_bank];
      next_source_0 = head_source_0[next_bank];
      next_source_1 = head_source_1[next_bank];
      next_source_2 = head_source_2[next_bank];
      next_source_count = head_source_count[next_bank];
      next_destination = head_destination[next_bank];
      next_mask = head_mask[next_bank];
    end else begin
      next_group = input_group;
      next_source_0 = input_source_0;
      next_source_1 = input_source_1;
      next_source_2 = input_source_2;
      next_source_count = input_source_count;
      next_destination = input_destination;
      next_mask = input_mask;
    end
  end

  assign next_used = used_sources(next_source_count);

  // Stages 2, 6 and 10 move to 3, 7 and 11 for the next decision.
  assign next_alu_hazard =
      conflicts(stage_valid[2], stage_group[2], stage_destination[2], stage_mask[2],
                next_group, next_destination, next_source_0, next_source_1, next_source_2, next_used)
    | conflicts(stage_valid[6], stage_group[6], stage_destination[6], stage_mask[6],
                next_group, next_destination, next_source_0, next_source_1, next_source_2, next_used)
    | conflicts(stage_valid[10], stage_group[10], stage_destination[10], stage_mask[10],
                next_group, next_destination, next_source_0, next_source_1, next_source_2, next_used);

  // Candidate register
  logic [3:0]  candidate_group;
  logic [4:0]  candidate_source_0;
  logic [4:0]  candidate_source_1;
  logic [4:0]  candidate_source_2;
  logic [1:0]  candidate_source_count;
  logic [4:0]  candidate_destination;
  logic [31:0] candidate_mask;
  logic        candidate_alu_hazard;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      candidate_alu_hazard <= 1'b0;
    end else begin
      candidate_valid <= next_valid;
      candidate_alu_hazard <= next_alu_hazard;
    end
  end

  always_ff @(posedge clk) begin
    candidate_group <= next_group;
    candidate_source_0 <= next_source_0;
    candidate_source_1 <= next_source_1;
    candidate_source_2 <= next_source_2;
    candidate_source_count <= next_source_count;
    candidate_destination <= next_destination;
    candidate_mask <= next_mask;
  end

  // Bypass candidate: the op input register, when the bank's queue is empty
  logic [2:0]  input_used;
  logic        bypass_present;
  logic        bypass_alu_hazard;

  assign input_used = used_sources(input_source_count);
  assign bypass_present = ~candidate_valid & input_live & (input_bank == decision_bank);

  assign bypass_alu_hazard =
      conflicts(stage_valid[3], stage_group[3], stage_destination[3], stage_mask[3],
                input_group, input_destination, input_source_0, input_source_1, input_source_2, input_used)
    | conflicts(stage_valid[7], stage_group[7], stage_destination[7], stage_mask[7],
                input_group, input_destination, input_source_0, input_source_1, input_source_2, input_used)
    | conflicts(stage_valid[11], stage_group[11], stage_destination[11], stage_mask[11],
                input_group, input_destination, input_source_0, input_source_1, input_source_2, input_used);

  // Decision fields
  logic        present;
  logic [3:0]  decision_group;
  logic [4:0]  decision_source_0;
  logic [4:0]  decision_source_1;
  logic [4:0]  decision_source_2;
  logic [1:0]  decision_source_count;
  logic [4:0]  decision_destination;
  logic [31:0] decision_mask;

  assign present = candidate_valid | bypass_present;

  always_comb begin
    if (candidate_valid) begin
      decision_group = candidate_group;
      decision_source_0 = candidate_source_0;
      decision_source_1 = candidate_source_1;
      decision_source_2 = candidate_source_2;
      decision_source_count = candidate_source_count;
      decision_destination = candidate_destination;
      decision_mask = candidate_mask;
    end else begin
      decision_group = input_group;
      decision_source_0 = input_source_0;
      decision_source_1 = input_source_1;
      decision_source_2 = input_source_2;
      decision_source_count = input_source_count;
      decision_destination = input_destination;
      decision_mask = input_mask;
    end
  end

  // Texture return buffer
  logic candidate_texture_hazard;
  logic bypass_texture_hazard;
  logic threshold_met;
  logic eligible_any;
  logic drain;
  logic issue_uses_slot_b;
  logic drain_1_valid;
  logic [6:0] drain_1_row;
  logic [31:0] drain_1_mask;
  logic drain_2_valid;
  logic [31:0] drain_2_mask;
  logic drain_3_valid;
  logic [6:0] drain_3_row;
  logic [31:0] drain_3_mask;
  logic texture_stall;

  vrf_texture_buffer u_texture_buffer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_enable        (scan_enable),
    .configured         (configured),
    .threshold          (threshold),
    .texture_valid      (texture_valid),
    .texture_ready      (texture_ready),
    .texture_group      (texture_group),
    .texture_register   (texture_register),
    .texture_mask       (texture_mask),
    .texture_data       (texture_data),
    .texture_stall      (texture_stall),
    .queue_count        (queue_count),
    .issued             (stage_valid[0]),
    .next_bank          (next_bank),
    .pending_0_valid    (stage_valid[2] & (|stage_mask[2])),
    .pending_0_row      ({stage_group[2][3:2], stage_destination[2]}),
    .pending_1_valid    (stage_valid[6] & (|stage_mask[6])),
    .pending_1_row      ({stage_group[6][3:2], stage_destination[6]}),
    .next_valid         (next_valid),
    .next_group         (next_group),
    .next_destination   (next_destination),
    .next_source_0      (next_source_0),
    .next_source_1      (next_source_1),
    .next_source_2      (next_source_2),
    .next_source_used   (next_used),
    .candidate_hazard   (candidate_texture_hazard),
    .bypass_group       (input_group),
    .bypass_destination (input_destination),
    .bypass_source_0    (input_source_0),
    .bypass_source_1    (input_source_1),
    .bypass_source_2    (input_source_2),
    .bypass_source_used (input_used),
    .bypass_hazard      (bypass_texture_hazard),
    .threshold_met      (threshold_met),
    .eligible_any       (eligible_any),
    .slot_free          (~stage_valid[11]),
    .issue              (issue),
    .issue_uses_slot_b  (issue_uses_slot_b),
    .drain              (drain),
    .drain_1_valid      (drain_1_valid),
    .drain_1_row        (drain_1_row),
    .drain_1_mask       (drain_1_mask),
    .drain_2_valid      (drain_2_valid),
    .drain_2_mask       (drain_2_mask),
    .drain_3_valid      (drain_3_valid),
    .drain_3_row        (drain_3_row),
    .drain_3_mask       (drain_3_mask),
    .read_data          (texture_write_data)
  );

  // Issue decision
  logic        alu_hazard;
  logic        texture_hazard;
  logic        merge_blocked;
  logic        collector_blocked;
  logic        fairness_hold;
  logic        ready;
  logic        texture_take;
  logic [1:0]  slots_given [BANKS];
  logic        refused;
  logic [REFUSAL_BITS-1:0] refusals [BANKS];
  logic [BANKS-1:0] fairness_pending;
  logic [ENTRY_BITS-1:0] collector_entry;

  assign alu_hazard = candidate_valid ? candidate_alu_hazard : bypass_alu_hazard;
  assign texture_hazard = candidate_valid ? candidate_texture_hazard : bypass_texture_hazard;

  // The ALU write of this rotation merges through slot B, which an op with two or three
  // sources needs for itself.
  assign merge_blocked = stage_valid[11] & any_partial(stage_mask[11]) & (decision_source_count >= 2'd2);

  // With one collector entry an op blocks the next slot. Once a bank's candidate has been
  // refused for that FAIRNESS_REFUSALS times, every refusal gets the slot before the bank's
  // next one left empty, and the count clears when the bank issues. We don't hold after the
  // first refusal, since four busy banks would then move between odd and even slots after
  // every two ops, and each move costs a slot.
  assign collector_blocked = SINGLE_ENTRY & stage_valid[0];
  assign fairness_hold = SINGLE_ENTRY & fairness_pending[phase];
  assign refused = SINGLE_ENTRY & present & collector_blocked
                 & ~alu_hazard & ~texture_hazard & ~merge_blocked;

  assign ready = present & ~alu_hazard & ~texture_hazard & ~merge_blocked
               & ~collector_blocked & ~fairness_hold;
  assign texture_take = threshold_met & eligible_any & (slots_given[decision_bank] != 2'd2);
  assign issue = ready & ~texture_take;
  assign issue_uses_slot_b = issue & (decision_source_count >= 2'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int b = 0; b < BANKS; b++) begin
        slots_given[b] <= '0;
        refusals[b] <= '0;
      end
      fairness_pending <= '0;
      collector_entry <= '0;
      count_hazard_stall <= 1'b0;
      count_texture_slot <= 1'b0;
    end else begin
      if (issue) begin
        slots_given[decision_bank] <= '0;
      end else if (ready & texture_take) begin
        slots_given[decision_bank] <= slots_given[decision_bank] + 2'd1;
      end
      if (issue) begin
        refusals[decision_bank] <= '0;
      end else if (refused & (refusals[decision_bank] != REFUSAL_BITS'(FAIRNESS_REFUSALS))) begin
        refusals[decision_bank] <= refusals[decision_bank] + 1'b1;
      end
      fairness_pending[decision_bank] <= refused
                                       & (refusals[decision_bank] >= REFUSAL_BITS'(FAIRNESS_REFUSALS - 1));
      if (issue) begin
        collector_entry <= (collector_entry == ENTRY_BITS'(COLLECTOR_ENTRIES - 1))
                         ? '0 : collector_entry + 1'b1;
      end
      count_hazard_stall <= present & ~ready;
      count_texture_slot <= ready & texture_take;
    end
  end

  // Pipeline stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < STAGES; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue;
      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_group[0] <= decision_group;
    stage_destination[0] <= decision_destination;
    stage_mask[0] <= decision_mask;
    stage_source_count[0] <= decision_source_count;
    stage_entry[0] <= collector_entry;
    stage_source_0 <= decision_source_0;
    stage_source_1[0] <= decision_source_1;
    stage_source_2[0] <= decision_source_2;
    for (int k = 1; k < STAGES; k++) begin
      stage_group[k] <= stage_group[k-1];
      stage_destination[k] <= stage_destination[k-1];
      stage_mask[k] <= stage_mask[k-1];
    end
    for (int k = 1; k < 4; k++) begin
      stage_source_count[k] <= stage_source_count[k-1];
    end
    for (int k = 1; k < 5; k++) begin
      stage_entry[k] <= stage_entry[k-1];
    end
    stage_source_1[1] <= stage_source_1[0];
    stage_source_2[1] <= stage_source_2[0];
    stage_source_2[2] <= stage_source_2[1];
  end

  // Commands for the edge after next. Slot A of stage 0, slot B of stage 1 or a merge read,
  // slot C of stage 2, and the write of stage 15 or of a drained return.
  logic [1:0] bank_a;
  logic [1:0] bank_b;
  logic [1:0] bank_c;
  logic [1:0] bank_w;
  logic       read_a;
  logic       read_b;
  logic       read_c;
  logic [6:0] row_a;
  logic [6:0] row_b;
  logic [6:0] row_c;
  logic [6:0] row_w;
  logic [31:0] write_mask;

  assign bank_a = phase + 2'd2;
  assign bank_b = phase + 2'd1;
  assign bank_c = phase;
  assign bank_w = phase + 2'd3;

  assign read_a = stage_valid[0] & (stage_source_count[0] != 2'd0);
  assign read_b = stage_valid[1] & (stage_source_count[1] >= 2'd2);
  assign read_c = stage_valid[2] & (stage_source_count[2] == 2'd3);

  assign row_a = {stage_group[0][3:2], stage_source_0};
  assign row_c = {stage_group[2][3:2], stage_source_2[2]};

  always_comb begin
    if (read_b) begin
      row_b = {stage_group[1][3:2], stage_source_1[1]};
    end else if (stage_valid[13]) begin
      row_b = {stage_group[13][3:2], stage_destination[13]};
    end else begin
      row_b = drain_1_row;
    end
  end

  assign row_w = stage_valid[15] ? {stage_group[15][3:2], stage_destination[15]} : drain_3_row;
  assign write_mask = stage_valid[15] ? stage_mask[15] : drain_3_mask;

  // One row field per bank, with constant bounds: a part-select at a variable offset reads
  // back wrongly in Verilator once Yosys has turned it into a shift.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_a == bank) begin
        next_row[ROW_BITS*bank +: ROW_BITS] = row_a;
      end else if (bank_b == bank) begin
        next_row[ROW_BITS*bank +: ROW_BITS] = row_b;
      end else if (bank_c == bank) begin
        next_row[ROW_BITS*bank +: ROW_BITS] = row_c;
      end else begin
        next_row[ROW_BITS*bank +: ROW_BITS] = row_w;
      end
    end
  end

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_quadrant
    logic merge_read;
    logic write;

    // Only quadrants with a partial slice read the old row.
    assign merge_read = (stage_valid[13] & partial(stage_mask[13][QUADRANT_LANES*q +: QUADRANT_LANES]))
                      | (drain_1_valid & partial(drain_1_mask[QUADRANT_LANES*q +: QUADRANT_LANES]));
    assign write = (stage_valid[15] | drain_3_valid) & (|write_mask[QUADRANT_LANES*q +: QUADRANT_LANES]);

    always_comb begin
      next_read[q] = '0;
      next_read[q][bank_a] = read_a;
      next_read[q][bank_b] = read_b | merge_read;
      next_read[q][bank_c] = read_c;
      next_write[q] = '0;
      next_write[q][bank_w] = write;
    end

    assign next_write_mask[q] = write_mask[QUADRANT_LANES*q +: QUADRANT_LANES];
    assign next_texture_load[q] = drain_2_valid & (|drain_2_mask[QUADRANT_LANES*q +: QUADRANT_LANES]);

    // One access per bank and edge
    assert property (@(posedge clk) disable iff (!reset_n) (next_read[q] & next_write[q]) == '0);
  end

  assign next_write_texture = ~stage_valid[15];

  assign next_collect_a = stage_valid[2] & (stage_source_count[2] != 2'd0);
  assign next_collect_a_bank = bank_c;
  assign next_collect_a_entry = stage_entry[2];
  assign next_collect_b = stage_valid[3] & (stage_source_count[3] >= 2'd2);
  assign next_collect_b_bank = bank_w;
  assign next_collect_b_entry = stage_entry[3];
  assign next_operand_load = stage_valid[4];
  assign next_operand_a_entry = stage_entry[4];
  assign next_operand_b_entry = stage_entry[4];
  assign next_operand_c_bank = bank_a;

  // Operand sideband, loaded with the partitions' operand registers
  logic operand_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid_q <= 1'b0;
      operand_group <= '0;
      operand_destination <= '0;
    end else begin
      operand_valid_q <= stage_valid[5];
      if (stage_valid[5]) begin
        operand_group <= stage_group[5];
        operand_destination <= stage_destination[5];
      end
    end
  end

  assign operand_valid = operand_valid_q;

  // Op port ready. Every queue must take the op in the input register and one more. We
  // register the room of each bank after this cycle's issue, and the op accepted now, which
  // stands in the input register next cycle, then takes its bank's last place unless its
  // group is disabled. The group of the offered op gets a flop of its own, loaded in every
  // cycle, to keep the wide fanout of the input register off op_ready.
  logic [BANKS-1:0] room;
  logic [BANKS-1:0] last_place;
  logic             room_all;
  logic [3:0]       offered_group;
  logic             offered_live;

  for (genvar b = 0; b < BANKS; b++) begin : g_room
    logic [2:0] remaining;

    assign remaining = ops_before[b] - {2'd0, issue & (decision_bank == b[1:0])};
    assign room[b] = (remaining <= 3'd3);

    always_ff @(posedge clk) begin
      last_place[b] <= (remaining == 3'd3);
    end
  end

  always_ff @(posedge clk) begin
    offered_group <= op_group;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room_all <= 1'b0;
      count_op_stall <= 1'b0;
    end else begin
      room_all <= configured & (&room);
      count_op_stall <= op_valid & ~op_ready;
    end
  end

  // The same as input_live, since the input register loaded the offered op
  assign offered_live = input_valid & enable[offered_group];
  assign op_ready = room_all & ~(offered_live & last_place[offered_group[1:0]]);

  assign count_texture_stall = texture_stall;

  // Invariants
  // One issue per cycle, from the queue head or the bypass
  assert property (@(posedge clk) disable iff (!reset_n) (queue_pop & (queue_pop - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!reset_n) !(issue && (alu_hazard || texture_hazard)));
  assert property (@(posedge clk) disable iff (!reset_n) !stage_valid[0] || stage_group[0][1:0] == bank_a);
  assert property (@(posedge clk) disable iff (!reset_n) !input_valid || offered_group == input_group);

  // A write slot goes to an ALU result or to a return, never to both
  assert property (@(posedge clk) disable iff (!reset_n) !(drain && stage_valid[11]));
  assert property (@(posedge clk) disable iff (!reset_n) !(stage_valid[13] && drain_1_valid));
  assert property (@(posedge clk) disable iff (!reset_n) !(stage_valid[15] && drain_3_valid));

  // A merge read never meets the slot B read of the rotation's op
  assert property (@(posedge clk) disable iff (!reset_n)
    !(read_b && (stage_valid[13] && any_partial(stage_mask[13]) || drain_1_valid && any_partial(drain_1_mask))));

  // A drained return is never overwritten by an older ALU write. Stages 5 and 9 hold the
  // bank's ops issued one and two rotations after the free slot.
  assert property (@(posedge clk) disable iff (!reset_n)
    !(drain_1_valid && stage_valid[5] && (|stage_mask[5])
      && {stage_group[5][3:2], stage_destination[5]} == drain_1_row));
  assert property (@(posedge clk) disable iff (!reset_n)
    !(drain_1_valid && stage_valid[9] && (|stage_mask[9])
      && {stage_group[9][3:2], stage_destination[9]} == drain_1_row));

endmodule
