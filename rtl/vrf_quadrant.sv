// Partition of one 8-lane quadrant. Four banks of two SRAMs each read into
// their own read register, the A and B collectors take entries from those,
// and the operand output register loads A, B and C of one op together. Results
// pass the result register and the alignment stages, and each bank merges the
// new data with its read register for partial masks. The top's command
// registers drive every control input, and the partition has no reset.

module vrf_quadrant (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [3:0]   command_read,
  input  logic [3:0]   command_write,
  input  logic [27:0]  command_row,
  input  logic [7:0]   command_write_mask,
  input  logic         command_write_texture,
  input  logic         command_texture_load,
  input  logic         command_collect_a,
  input  logic [1:0]   command_collect_a_bank,
  input  logic [1:0]   command_collect_a_entry,
  input  logic         command_collect_b,
  input  logic [1:0]   command_collect_b_bank,
  input  logic [1:0]   command_collect_b_entry,
  input  logic         command_operand_load,
  input  logic [1:0]   command_operand_a_entry,
  input  logic [1:0]   command_operand_b_entry,
  input  logic [1:0]   command_operand_c_bank,
  input  logic [255:0] texture_write_data,
  input  logic         result_valid,
  input  logic [255:0] result_data,
  output logic [255:0] operand_0,
  output logic [255:0] operand_1,
  output logic [255:0] operand_2
);

  logic [255:0]      new_data;
  logic [3:0][255:0] bank_data;
  logic [255:0]      operand_source [3];
  logic [255:0]      operand_register [3];

  // The chains are stitched in the layout, so the pins stay open until then.
  assign scan_out = '0;

  // Write data
  vrf_write_path u_write_path (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .result_valid (result_valid),
    .result_data  (result_data),
    .texture_load (command_texture_load),
    .texture_data (texture_write_data),
    .write_texture(command_write_texture),
    .new_data     (new_data)
  );

  // Banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    vrf_bank u_bank (
      .clk        (clk),
      .scan_enable(scan_enable),
      .read       (command_read[bank]),
      .write      (command_write[bank]),
      .row        (command_row[7*bank +: 7]),
      .write_mask (command_write_mask),
      .new_data   (new_data),
      .read_data  (bank_data[bank])
    );
  end

  // Collectors
  vrf_collector u_collector_a (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .bank_data    (bank_data),
    .collect      (command_collect_a),
    .collect_bank (command_collect_a_bank),
    .collect_entry(command_collect_a_entry),
    .operand_entry(command_operand_a_entry),
    .operand_data (operand_source[0])
  );

  vrf_collector u_collector_b (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .bank_data    (bank_data),
    .collect      (command_collect_b),
    .collect_bank (command_collect_b_bank),
    .collect_entry(command_collect_b_entry),
    .operand_entry(command_operand_b_entry),
    .operand_data (operand_source[1])
  );

  assign operand_source[2] = bank_data[command_operand_c_bank];

  // Operand output register
  for (genvar slot = 0; slot < 3; slot++) begin : g_operand
    logic         operand_clk;
    logic [255:0] stored;

    vrf_clock_gate u_gate (
      .clk        (clk),
      .enable     (command_operand_load),
      .test_enable(scan_enable),
      .gated_clk  (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      stored <= operand_source[slot];
    end

    assign operand_register[slot] = stored;
  end

  assign operand_0 = operand_register[0];
  assign operand_1 = operand_register[1];
  assign operand_2 = operand_register[2];

endmodule
