// One bank: two SRAMs (rows 0 to 63 and 64 to 127), the read register and the write merge

module vrf_bank (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         read,
  input  logic         write,
  input  logic [6:0]   row,
  input  logic [7:0]   write_mask,
  input  logic [255:0] new_data,
  output logic [255:0] read_data
);

  logic [255:0] write_data;
  logic [255:0] sram_data [2];
  logic         read_pending;
  logic         read_upper;
  logic         read_clk;

  // Lane merge with the old row
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      write_data[32*lane +: 32] = write_mask[lane] ? new_data[32*lane +: 32] : read_data[32*lane +: 32];
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_sram
    vrf_sram u_sram (
      .clk         (clk),
      .scan_enable (scan_enable),
      .chip_enable ((read | write) & (row[6] == half[0])),
      .write_enable(write),
      .address     (row[5:0]),
      .write_data  (write_data),
      .read_data   (sram_data[half])
    );
  end

  // Read register, one edge after the read
  always_ff @(posedge clk) begin
    read_pending <= read;
    read_upper <= row[6];
  end

  vrf_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_upper ? sram_data[1] : sram_data[0];
  end

endmodule
