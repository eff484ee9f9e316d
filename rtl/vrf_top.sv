// Moosebird-VRF: vector register file of one GPU SIMD

module vrf_top
  import vrf_pkg::*;
(
  // Clocks, resets and test
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          test_mode,
  input  logic          scan_clock_select,
  input  logic          scan_enable,
  input  logic          scan_clk0,
  input  logic          scan_clk1,
  input  logic          scan_clk2,
  input  logic          scan_clk3,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // Decoded op
  input  logic          op_valid,
  output logic          op_ready,
  input  logic [3:0]    op_group,
  input  logic [4:0]    op_source_0,
  input  logic [4:0]    op_source_1,
  input  logic [4:0]    op_source_2,
  input  logic [1:0]    op_source_count,
  input  logic [4:0]    op_destination,
  input  logic [31:0]   op_mask,

  // Operands to the ALU
  output logic          operand_valid,
  output logic [3:0]    operand_group,
  output logic [4:0]    operand_destination,
  output logic [1023:0] operand_0,
  output logic [1023:0] operand_1,
  output logic [1023:0] operand_2,

  // ALU result
  input  logic          result_valid,
  input  logic [1023:0] result_data,

  // Texture return
  input  logic          texture_valid,
  output logic          texture_ready,
  input  logic [3:0]    texture_group,
  input  logic [4:0]    texture_register,
  input  logic [31:0]   texture_mask,
  input  logic [1023:0] texture_data,

  // Control ring
  input  logic          ring_in,
  input  logic          ring_in_shift,
  input  logic          ring_in_capture,
  input  logic          ring_in_update,
  output logic          ring_out
);

  // Clock muxes
  logic       shift_select;
  logic       core_clk;
  logic       ring_core_clk;
  logic [3:0] scan_clk;
  logic [3:0] quadrant_clk;

  assign shift_select = test_mode & scan_clock_select;
  assign scan_clk = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  vrf_clock_mux u_core_clock_mux (
    .functional_clk(clk),
    .test_clk      (scan_clk0),
    .select_test   (shift_select),
    .clk_out       (core_clk)
  );

  for (genvar q = 0; q < QUADRANTS; q++) begin : g_clock_mux
    vrf_clock_mux u_clock_mux (
      .functional_clk(clk),
      .test_clk      (scan_clk[q]),
      .select_test   (shift_select),
      .clk_out       (quadrant_clk[q])
    );
  end

  // Capture and shift run the ring registers on the top's clock.
  vrf_clock_mux u_ring_clock_mux (
    .functional_clk(ring_clk),
    .test_clk      (core_clk),
    .select_test   (test_mode),
    .clk_out       (ring_core_clk)
  );

  // Reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;

  vrf_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(core_reset_n)
  );

  // The ready and valid outputs fall as soon as rst_n asserts. They stand far from the west
  // edge, so they take a synchronizer of their own that is placed beside them.
  logic port_reset_n;

  vrf_reset_sync u_port_reset_sync (
    .clk         (core_clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(port_reset_n)
  );

  vrf_reset_sync u_ring_reset_sync (
    .clk         (ring_core_clk),
    .reset_n     (ring_rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(ring_reset_n)
  );

  // Resets that assert on a clock edge, for registers whose values another register without
  // reset copies: the ring's registers (into the transfer register) and the stall counters
  // (into the snapshot). An assertion between edges must not reset some of their flops one
  // edge before the others.
  logic ring_state_sync_n;
  logic ring_state_reset_n;
  logic counter_sync_n;
  logic counter_reset_n;

  vrf_synchronizer u_ring_state_sync (
    .clk     (ring_core_clk),
    .data_in (ring_rst_n),
    .data_out(ring_state_sync_n)
  );

  vrf_synchronizer u_counter_reset_sync (
    .clk     (core_clk),
    .data_in (rst_n),
    .data_out(counter_sync_n)
  );

  assign ring_state_reset_n = test_mode ? ring_rst_n : ring_state_sync_n;
  assign counter_reset_n = test_mode ? rst_n : counter_sync_n;

  // Control ring
  logic        request;
  logic        acknowledge;
  logic [6:0]  transfer_threshold;
  logic [15:0] transfer_enable;
  logic [79:0] snapshot;
  logic [6:0]  threshold;
  logic [15:0] enable;
  logic        configured;
  logic        count_op_stall;
  logic        count_texture_stall;
  logic        count_hazard_stall;
  logic        count_texture_slot;
  logic        count_dropped_op;

  vrf_control_ring u_control_ring (
    .ring_clk          (ring_core_clk),
    .ring_reset_n      (ring_reset_n),
    .ring_state_reset_n(ring_state_reset_n),
    .ring_in           (ring_in),
    .ring_in_shift     (ring_in_shift),
    .ring_in_capture   (ring_in_capture),
    .ring_in_update    (ring_in_update),
    .ring_out          (ring_out),
    .request           (request),
    .acknowledge       (acknowledge),
    .transfer_threshold(transfer_threshold),
    .transfer_enable   (transfer_enable),
    .snapshot          (snapshot)
  );

  vrf_ring_core u_ring_core (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .counter_reset_n    (counter_reset_n),
    .request            (request),
    .acknowledge        (acknowledge),
    .transfer_threshold (transfer_threshold),
    .transfer_enable    (transfer_enable),
    .snapshot           (snapshot),
    .threshold          (threshold),
    .enable             (enable),
    .configured         (configured),
    .count_op_stall     (count_op_stall),
    .count_texture_stall(count_texture_stall),
    .count_hazard_stall (count_hazard_stall),
    .count_texture_slot (count_texture_slot),
    .count_dropped_op   (count_dropped_op)
  );

  // Sequencer and texture return buffer
  logic [QUADRANTS-1:0][BANKS-1:0]          next_read;
  logic [QUADRANTS-1:0][BANKS-1:0]          next_write;
  logic [BANKS*ROW_BITS-1:0]                next_row;
  logic [QUADRANTS-1:0][QUADRANT_LANES-1:0] next_write_mask;
  logic                                     next_write_texture;
  logic [QUADRANTS-1:0]                     next_texture_load;
  logic                                     next_collect_a;
  logic [1:0]                               next_collect_a_bank;
  logic [ENTRY_BITS-1:0]                    next_collect_a_entry;
  logic                                     next_collect_b;
  logic [1:0]                               next_collect_b_bank;
  logic [ENTRY_BITS-1:0]                    next_collect_b_entry;
  logic                                     next_operand_load;
  logic [ENTRY_BITS-1:0]                    next_operand_a_entry;
  logic [ENTRY_BITS-1:0]                    next_operand_b_entry;
  logic [1:0]                               next_operand_c_bank;
  logic [QUADRANTS-1:0][QUADRANT_BITS-1:0]  texture_write_data;

  logic op_ready_unmasked;
  logic texture_ready_unmasked;
  logic operand_valid_unmasked;

  assign op_ready = op_ready_unmasked & port_reset_n;
  assign texture_ready = texture_ready_unmasked & port_reset_n;
  assign operand_valid = operand_valid_unmasked & port_reset_n;

  vrf_sequencer u_sequencer (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_enable),
    .threshold           (threshold),
    .enable              (enable),
    .configured          (configured),
    .op_valid            (op_valid),
    .op_ready            (op_ready_unmasked),
    .op_group            (op_group),
    .op_source_0         (op_source_0),
    .op_source_1         (op_source_1),
    .op_source_2         (op_source_2),
    .op_source_count     (op_source_count),
    .op_destination      (op_destination),
    .op_mask             (op_mask),
    .texture_valid       (texture_valid),
    .texture_ready       (texture_ready_unmasked),
    .texture_group       (texture_group),
    .texture_register    (texture_register),
    .texture_mask        (texture_mask),
    .texture_data        (texture_data),
    .operand_valid       (operand_valid_unmasked),
    .operand_group       (operand_group),
    .operand_destination (operand_destination),
    .next_read           (next_read),
    .next_write          (next_write),
    .next_row            (next_row),
    .next_write_mask     (next_write_mask),
    .next_write_texture  (next_write_texture),
    .next_texture_load   (next_texture_load),
    .next_collect_a      (next_collect_a),
    .next_collect_a_bank (next_collect_a_bank),
    .next_collect_a_entry(next_collect_a_entry),
    .next_collect_b      (next_collect_b),
    .next_collect_b_bank (next_collect_b_bank),
    .next_collect_b_entry(next_collect_b_entry),
    .next_operand_load   (next_operand_load),
    .next_operand_a_entry(next_operand_a_entry),
    .next_operand_b_entry(next_operand_b_entry),
    .next_operand_c_bank (next_operand_c_bank),
    .texture_write_data  (texture_write_data),
    .count_op_stall      (count_op_stall),
    .count_texture_stall (count_texture_stall),
    .count_hazard_stall  (count_hazard_stall),
    .count_texture_slot  (count_texture_slot),
    .count_dropped_op    (count_dropped_op)
  );

  // Command registers and partitions, quadrant q holding lanes 8q to 8q+7
  logic [QUADRANTS-1:0][BANKS-1:0]          command_read;
  logic [QUADRANTS-1:0][BANKS-1:0]          command_write;
  logic [QUADRANTS-1:0][BANKS*ROW_BITS-1:0] command_row;
  logic [QUADRANTS-1:0][QUADRANT_LANES-1:0] command_write_mask;
  logic [QUADRANTS-1:0]                     command_write_texture;
  logic [QUADRANTS-1:0]                     command_texture_load;
  logic [QUADRANTS-1:0]                     command_collect_a;
  logic [QUADRANTS-1:0][1:0]                command_collect_a_bank;
  logic [QUADRANTS-1:0][ENTRY_BITS-1:0]     command_collect_a_entry;
  logic [QUADRANTS-1:0]                     command_collect_b;
  logic [QUADRANTS-1:0][1:0]                command_collect_b_bank;
  logic [QUADRANTS-1:0][ENTRY_BITS-1:0]     command_collect_b_entry;
  logic [QUADRANTS-1:0]                     command_operand_load;
  logic [QUADRANTS-1:0][ENTRY_BITS-1:0]     command_operand_a_entry;
  logic [QUADRANTS-1:0][ENTRY_BITS-1:0]     command_operand_b_entry;
  logic [QUADRANTS-1:0][1:0]                command_operand_c_bank;

  // Partition scan chains stay open until stitching.
  logic [QUADRANTS-1:0][3:0]                quadrant_scan_out;

  vrf_command_register u_command0 (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .next_read              (next_read[0]),
    .next_write             (next_write[0]),
    .next_row               (next_row),
    .next_write_mask        (next_write_mask[0]),
    .next_write_texture     (next_write_texture),
    .next_texture_load      (next_texture_load[0]),
    .next_collect_a         (next_collect_a),
    .next_collect_a_bank    (next_collect_a_bank),
    .next_collect_a_entry   (next_collect_a_entry),
    .next_collect_b         (next_collect_b),
    .next_collect_b_bank    (next_collect_b_bank),
    .next_collect_b_entry   (next_collect_b_entry),
    .next_operand_load      (next_operand_load),
    .next_operand_a_entry   (next_operand_a_entry),
    .next_operand_b_entry   (next_operand_b_entry),
    .next_operand_c_bank    (next_operand_c_bank),
    .command_read           (command_read[0]),
    .command_write          (command_write[0]),
    .command_row            (command_row[0]),
    .command_write_mask     (command_write_mask[0]),
    .command_write_texture  (command_write_texture[0]),
    .command_texture_load   (command_texture_load[0]),
    .command_collect_a      (command_collect_a[0]),
    .command_collect_a_bank (command_collect_a_bank[0]),
    .command_collect_a_entry(command_collect_a_entry[0]),
    .command_collect_b      (command_collect_b[0]),
    .command_collect_b_bank (command_collect_b_bank[0]),
    .command_collect_b_entry(command_collect_b_entry[0]),
    .command_operand_load   (command_operand_load[0]),
    .command_operand_a_entry(command_operand_a_entry[0]),
    .command_operand_b_entry(command_operand_b_entry[0]),
    .command_operand_c_bank (command_operand_c_bank[0])
  );

  vrf_command_register u_command1 (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .next_read              (next_read[1]),
    .next_write             (next_write[1]),
    .next_row               (next_row),
    .next_write_mask        (next_write_mask[1]),
    .next_write_texture     (next_write_texture),
    .next_texture_load      (next_texture_load[1]),
    .next_collect_a         (next_collect_a),
    .next_collect_a_bank    (next_collect_a_bank),
    .next_collect_a_entry   (next_collect_a_entry),
    .next_collect_b         (next_collect_b),
    .next_collect_b_bank    (next_collect_b_bank),
    .next_collect_b_entry   (next_collect_b_entry),
    .next_operand_load      (next_operand_load),
    .next_operand_a_entry   (next_operand_a_entry),
    .next_operand_b_entry   (next_operand_b_entry),
    .next_operand_c_bank    (next_operand_c_bank),
    .command_read           (command_read[1]),
    .command_write          (command_write[1]),
    .command_row            (command_row[1]),
    .command_write_mask     (command_write_mask[1]),
    .command_write_texture  (command_write_texture[1]),
    .command_texture_load   (command_texture_load[1]),
    .command_collect_a      (command_collect_a[1]),
    .command_collect_a_bank (command_collect_a_bank[1]),
    .command_collect_a_entry(command_collect_a_entry[1]),
    .command_collect_b      (command_collect_b[1]),
    .command_collect_b_bank (command_collect_b_bank[1]),
    .command_collect_b_entry(command_collect_b_entry[1]),
    .command_operand_load   (command_operand_load[1]),
    .command_operand_a_entry(command_operand_a_entry[1]),
    .command_operand_b_entry(command_operand_b_entry[1]),
    .command_operand_c_bank (command_operand_c_bank[1])
  );

  vrf_command_register u_command2 (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .next_read              (next_read[2]),
    .next_write             (next_write[2]),
    .next_row               (next_row),
    .next_write_mask        (next_write_mask[2]),
    .next_write_texture     (next_write_texture),
    .next_texture_load      (next_texture_load[2]),
    .next_collect_a         (next_collect_a),
    .next_collect_a_bank    (next_collect_a_bank),
    .next_collect_a_entry   (next_collect_a_entry),
    .next_collect_b         (next_collect_b),
    .next_collect_b_bank    (next_collect_b_bank),
    .next_collect_b_entry   (next_collect_b_entry),
    .next_operand_load      (next_operand_load),
    .next_operand_a_entry   (next_operand_a_entry),
    .next_operand_b_entry   (next_operand_b_entry),
    .next_operand_c_bank    (next_operand_c_bank),
    .command_read           (command_read[2]),
    .command_write          (command_write[2]),
    .command_row            (command_row[2]),
    .command_write_mask     (command_write_mask[2]),
    .command_write_texture  (command_write_texture[2]),
    .command_texture_load   (command_texture_load[2]),
    .command_collect_a      (command_collect_a[2]),
    .command_collect_a_bank (command_collect_a_bank[2]),
    .command_collect_a_entry(command_collect_a_entry[2]),
    .command_collect_b      (command_collect_b[2]),
    .command_collect_b_bank (command_collect_b_bank[2]),
    .command_collect_b_entry(command_collect_b_entry[2]),
    .command_operand_load   (command_operand_load[2]),
    .command_operand_a_entry(command_operand_a_entry[2]),
    .command_operand_b_entry(command_operand_b_entry[2]),
    .command_operand_c_bank (command_operand_c_bank[2])
  );

  vrf_command_register u_command3 (
    .clk                    (core_clk),
    .reset_n                (core_reset_n),
    .next_read              (next_read[3]),
    .next_write             (next_write[3]),
    .next_row               (next_row),
    .next_write_mask        (next_write_mask[3]),
    .next_write_texture     (next_write_texture),
    .next_texture_load      (next_texture_load[3]),
    .next_collect_a         (next_collect_a),
    .next_collect_a_bank    (next_collect_a_bank),
    .next_collect_a_entry   (next_collect_a_entry),
    .next_collect_b         (next_collect_b),
    .next_collect_b_bank    (next_collect_b_bank),
    .next_collect_b_entry   (next_collect_b_entry),
    .next_operand_load      (next_operand_load),
    .next_operand_a_entry   (next_operand_a_entry),
    .next_operand_b_entry   (next_operand_b_entry),
    .next_operand_c_bank    (next_operand_c_bank),
    .command_read           (command_read[3]),
    .command_write          (command_write[3]),
    .command_row            (command_row[3]),
    .command_write_mask     (command_write_mask[3]),
    .command_write_texture  (command_write_texture[3]),
    .command_texture_load   (command_texture_load[3]),
    .command_collect_a      (command_collect_a[3]),
    .command_collect_a_bank (command_collect_a_bank[3]),
    .command_collect_a_entry(command_collect_a_entry[3]),
    .command_collect_b      (command_collect_b[3]),
    .command_collect_b_bank (command_collect_b_bank[3]),
    .command_collect_b_entry(command_collect_b_entry[3]),
    .command_operand_load   (command_operand_load[3]),
    .command_operand_a_entry(command_operand_a_entry[3]),
    .command_operand_b_entry(command_operand_b_entry[3]),
    .command_operand_c_bank (command_operand_c_bank[3])
  );

  vrf_quadrant u_quadrant0 (
    .clk                    (quadrant_clk[0]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in[3:0]),
    .scan_out               (quadrant_scan_out[0]),
    .command_read           (command_read[0]),
    .command_write          (command_write[0]),
    .command_row            (command_row[0]),
    .command_write_mask     (command_write_mask[0]),
    .command_write_texture  (command_write_texture[0]),
    .command_texture_load   (command_texture_load[0]),
    .command_collect_a      (command_collect_a[0]),
    .command_collect_a_bank (command_collect_a_bank[0]),
    .command_collect_a_entry(command_collect_a_entry[0]),
    .command_collect_b      (command_collect_b[0]),
    .command_collect_b_bank (command_collect_b_bank[0]),
    .command_collect_b_entry(command_collect_b_entry[0]),
    .command_operand_load   (command_operand_load[0]),
    .command_operand_a_entry(command_operand_a_entry[0]),
    .command_operand_b_entry(command_operand_b_entry[0]),
    .command_operand_c_bank (command_operand_c_bank[0]),
    .texture_write_data     (texture_write_data[0]),
    .result_valid           (result_valid),
    .result_data            (result_data[255:0]),
    .operand_0              (operand_0[255:0]),
    .operand_1              (operand_1[255:0]),
    .operand_2              (operand_2[255:0])
  );

  vrf_quadrant u_quadrant1 (
    .clk                    (quadrant_clk[1]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in[7:4]),
    .scan_out               (quadrant_scan_out[1]),
    .command_read           (command_read[1]),
    .command_write          (command_write[1]),
    .command_row            (command_row[1]),
    .command_write_mask     (command_write_mask[1]),
    .command_write_texture  (command_write_texture[1]),
    .command_texture_load   (command_texture_load[1]),
    .command_collect_a      (command_collect_a[1]),
    .command_collect_a_bank (command_collect_a_bank[1]),
    .command_collect_a_entry(command_collect_a_entry[1]),
    .command_collect_b      (command_collect_b[1]),
    .command_collect_b_bank (command_collect_b_bank[1]),
    .command_collect_b_entry(command_collect_b_entry[1]),
    .command_operand_load   (command_operand_load[1]),
    .command_operand_a_entry(command_operand_a_entry[1]),
    .command_operand_b_entry(command_operand_b_entry[1]),
    .command_operand_c_bank (command_operand_c_bank[1]),
    .texture_write_data     (texture_write_data[1]),
    .result_valid           (result_valid),
    .result_data            (result_data[511:256]),
    .operand_0              (operand_0[511:256]),
    .operand_1              (operand_1[511:256]),
    .operand_2              (operand_2[511:256])
  );

  vrf_quadrant u_quadrant2 (
    .clk                    (quadrant_clk[2]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in[11:8]),
    .scan_out               (quadrant_scan_out[2]),
    .command_read           (command_read[2]),
    .command_write          (command_write[2]),
    .command_row            (command_row[2]),
    .command_write_mask     (command_write_mask[2]),
    .command_write_texture  (command_write_texture[2]),
    .command_texture_load   (command_texture_load[2]),
    .command_collect_a      (command_collect_a[2]),
    .command_collect_a_bank (command_collect_a_bank[2]),
    .command_collect_a_entry(command_collect_a_entry[2]),
    .command_collect_b      (command_collect_b[2]),
    .command_collect_b_bank (command_collect_b_bank[2]),
    .command_collect_b_entry(command_collect_b_entry[2]),
    .command_operand_load   (command_operand_load[2]),
    .command_operand_a_entry(command_operand_a_entry[2]),
    .command_operand_b_entry(command_operand_b_entry[2]),
    .command_operand_c_bank (command_operand_c_bank[2]),
    .texture_write_data     (texture_write_data[2]),
    .result_valid           (result_valid),
    .result_data            (result_data[767:512]),
    .operand_0              (operand_0[767:512]),
    .operand_1              (operand_1[767:512]),
    .operand_2              (operand_2[767:512])
  );

  vrf_quadrant u_quadrant3 (
    .clk                    (quadrant_clk[3]),
    .scan_enable            (scan_enable),
    .scan_in                (scan_in[15:12]),
    .scan_out               (quadrant_scan_out[3]),
    .command_read           (command_read[3]),
    .command_write          (command_write[3]),
    .command_row            (command_row[3]),
    .command_write_mask     (command_write_mask[3]),
    .command_write_texture  (command_write_texture[3]),
    .command_texture_load   (command_texture_load[3]),
    .command_collect_a      (command_collect_a[3]),
    .command_collect_a_bank (command_collect_a_bank[3]),
    .command_collect_a_entry(command_collect_a_entry[3]),
    .command_collect_b      (command_collect_b[3]),
    .command_collect_b_bank (command_collect_b_bank[3]),
    .command_collect_b_entry(command_collect_b_entry[3]),
    .command_operand_load   (command_operand_load[3]),
    .command_operand_a_entry(command_operand_a_entry[3]),
    .command_operand_b_entry(command_operand_b_entry[3]),
    .command_operand_c_bank (command_operand_c_bank[3]),
    .texture_write_data     (texture_write_data[3]),
    .result_valid           (result_valid),
    .result_data            (result_data[1023:768]),
    .operand_0              (operand_0[1023:768]),
    .operand_1              (operand_1[1023:768]),
    .operand_2              (operand_2[1023:768])
  );

  assign scan_out = '0;

endmodule
