// Operand collector with COLLECTOR_ENTRIES entries behind a 4:1 bank select

module vrf_collector (
  input  logic                           clk,
  input  logic                           scan_enable,
  input  logic [3:0][255:0]              bank_data,
  input  logic                           collect,
  input  logic [1:0]                     collect_bank,
  input  logic [vrf_pkg::ENTRY_BITS-1:0] collect_entry,
  input  logic [vrf_pkg::ENTRY_BITS-1:0] operand_entry,
  output logic [255:0]                   operand_data
);

  localparam int ENTRIES = vrf_pkg::COLLECTOR_ENTRIES;

  logic [255:0] selected_bank;
  logic [255:0] entry_data [ENTRIES];

  assign selected_bank = bank_data[collect_bank];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] stored;

    vrf_clock_gate u_gate (
      .clk        (clk),
      .enable     (collect & (collect_entry == entry[vrf_pkg::ENTRY_BITS-1:0])),
      .test_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= selected_bank;
    end

    assign entry_data[entry] = stored;
  end

  // The sequencer never sends an entry number above ENTRIES - 1, and such a number reads entry 0.
  always_comb begin
    operand_data = entry_data[0];
    for (int entry = 1; entry < ENTRIES; entry++) begin
      if (operand_entry == entry[vrf_pkg::ENTRY_BITS-1:0]) begin
        operand_data = entry_data[entry];
      end
    end
  end

endmodule
