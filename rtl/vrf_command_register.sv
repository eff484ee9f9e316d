// Command register set of one quadrant, placed above its partition

module vrf_command_register
  import vrf_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic [BANKS-1:0]              next_read,
  input  logic [BANKS-1:0]              next_write,
  input  logic [BANKS*ROW_BITS-1:0]     next_row,
  input  logic [QUADRANT_LANES-1:0]     next_write_mask,
  input  logic                          next_write_texture,
  input  logic                          next_texture_load,
  input  logic                          next_collect_a,
  input  logic [1:0]                    next_collect_a_bank,
  input  logic [ENTRY_BITS-1:0]         next_collect_a_entry,
  input  logic                          next_collect_b,
  input  logic [1:0]                    next_collect_b_bank,
  input  logic [ENTRY_BITS-1:0]         next_collect_b_entry,
  input  logic                          next_operand_load,
  input  logic [ENTRY_BITS-1:0]         next_operand_a_entry,
  input  logic [ENTRY_BITS-1:0]         next_operand_b_entry,
  input  logic [1:0]                    next_operand_c_bank,

  output logic [BANKS-1:0]              command_read,
  output logic [BANKS-1:0]              command_write,
  output logic [BANKS*ROW_BITS-1:0]     command_row,
  output logic [QUADRANT_LANES-1:0]     command_write_mask,
  output logic                          command_write_texture,
  output logic                          command_texture_load,
  output logic                          command_collect_a,
  output logic [1:0]                    command_collect_a_bank,
  output logic [ENTRY_BITS-1:0]         command_collect_a_entry,
  output logic                          command_collect_b,
  output logic [1:0]                    command_collect_b_bank,
  output logic [ENTRY_BITS-1:0]         command_collect_b_entry,
  output logic                          command_operand_load,
  output logic [ENTRY_BITS-1:0]         command_operand_a_entry,
  output logic [ENTRY_BITS-1:0]         command_operand_b_entry,
  output logic [1:0]                    command_operand_c_bank
);

  // The kit's flops have only QN, so each command is held inverted and QN drives the
  // partition pin without an inverter between them.
  logic [BANKS-1:0]          read_n;
  logic [BANKS-1:0]          write_n;
  logic [BANKS*ROW_BITS-1:0] row_n;
  logic [QUADRANT_LANES-1:0] write_mask_n;
  logic                      write_texture_n;
  logic                      texture_load_n;
  logic                      collect_a_n;
  logic [1:0]                collect_a_bank_n;
  logic [ENTRY_BITS-1:0]     collect_a_entry_n;
  logic                      collect_b_n;
  logic [1:0]                collect_b_bank_n;
  logic [ENTRY_BITS-1:0]     collect_b_entry_n;
  logic                      operand_load_n;
  logic [ENTRY_BITS-1:0]     operand_a_entry_n;
  logic [ENTRY_BITS-1:0]     operand_b_entry_n;
  logic [1:0]                operand_c_bank_n;

  // Enables
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_n <= '1;
      write_n <= '1;
      texture_load_n <= 1'b1;
      collect_a_n <= 1'b1;
      collect_b_n <= 1'b1;
      operand_load_n <= 1'b1;
    end else begin
      read_n <= ~next_read;
      write_n <= ~next_write;
      texture_load_n <= ~next_texture_load;
      collect_a_n <= ~next_collect_a;
      collect_b_n <= ~next_collect_b;
      operand_load_n <= ~next_operand_load;
    end
  end

  // Addresses and selects
  always_ff @(posedge clk) begin
    row_n <= ~next_row;
    write_mask_n <= ~next_write_mask;
    write_texture_n <= ~next_write_texture;
    collect_a_bank_n <= ~next_collect_a_bank;
    collect_a_entry_n <= ~next_collect_a_entry;
    collect_b_bank_n <= ~next_collect_b_bank;
    collect_b_entry_n <= ~next_collect_b_entry;
    operand_a_entry_n <= ~next_operand_a_entry;
    operand_b_entry_n <= ~next_operand_b_entry;
    operand_c_bank_n <= ~next_operand_c_bank;
  end

  assign command_read = ~read_n;
  assign command_write = ~write_n;
  assign command_row = ~row_n;
  assign command_write_mask = ~write_mask_n;
  assign command_write_texture = ~write_texture_n;
  assign command_texture_load = ~texture_load_n;
  assign command_collect_a = ~collect_a_n;
  assign command_collect_a_bank = ~collect_a_bank_n;
  assign command_collect_a_entry = ~collect_a_entry_n;
  assign command_collect_b = ~collect_b_n;
  assign command_collect_b_bank = ~collect_b_bank_n;
  assign command_collect_b_entry = ~collect_b_entry_n;
  assign command_operand_load = ~operand_load_n;
  assign command_operand_a_entry = ~operand_a_entry_n;
  assign command_operand_b_entry = ~operand_b_entry_n;
  assign command_operand_c_bank = ~operand_c_bank_n;

endmodule
