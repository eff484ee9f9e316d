// One fakeram7_64x256 with its clock gated by chip enable; held while scan_enable is high

module vrf_sram (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic access;
  logic sram_clk;

  assign access = chip_enable & ~scan_enable;

  // The test enable stays low: the SRAM must not see shift clocks.
  vrf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(1'b0),
    .gated_clk  (sram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk    (sram_clk),
    .ce_in  (access),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
