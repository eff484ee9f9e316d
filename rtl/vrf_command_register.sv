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

  // Enables
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_read <= '0;
      command_write <= '0;
      command_texture_load <= 1'b0;
      command_collect_a <= 1'b0;
      command_collect_b <= 1'b0;
      command_operand_load <= 1'b0;
    end else begin
      command_read <= next_read;
      command_write <= next_write;
      command_texture_load <= next_texture_load;
      command_collect_a <= next_collect_a;
      command_collect_b <= next_collect_b;
      command_operand_load <= next_operand_load;
    end
  end

  // Addresses and selects
  always_ff @(posedge clk) begin
    command_row <= next_row;
    command_write_mask <= next_write_mask;
    command_write_texture <= next_write_texture;
    command_collect_a_bank <= next_collect_a_bank;
    command_collect_a_entry <= next_collect_a_entry;
    command_collect_b_bank <= next_collect_b_bank;
    command_collect_b_entry <= next_collect_b_entry;
    command_operand_a_entry <= next_operand_a_entry;
    command_operand_b_entry <= next_operand_b_entry;
    command_operand_c_bank <= next_operand_c_bank;
  end

endmodule
