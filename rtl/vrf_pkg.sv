// Moosebird-VRF design constants

`ifndef VRF_ALU_LATENCY
`define VRF_ALU_LATENCY 8
`endif

`ifndef VRF_COLLECTOR_ENTRIES
`define VRF_COLLECTOR_ENTRIES 3
`endif

package vrf_pkg;

  localparam int LANES = 32;
  localparam int QUADRANTS = 4;
  localparam int QUADRANT_LANES = LANES / QUADRANTS;
  localparam int QUADRANT_BITS = QUADRANT_LANES * 32;
  localparam int BANKS = 4;
  localparam int GROUPS = 16;
  localparam int REGISTERS = 32;
  localparam int ROW_BITS = 7;

  // ALU latency, 7 to 10; the write edge stays at slot A + 15 for all of them
  localparam int ALU_LATENCY = `VRF_ALU_LATENCY;
  localparam int ALIGN_STAGES = 10 - ALU_LATENCY;

  localparam int COLLECTOR_ENTRIES = `VRF_COLLECTOR_ENTRIES;
  localparam int ENTRY_BITS = 2;

  localparam int QUEUE_DEPTH = 4;
  localparam int TEXTURE_ENTRIES = 64;

  localparam logic [6:0] THRESHOLD_RESET = 7'd48;

  // An op names a register as its destination or as one of the sources it reads
  function automatic logic names_register(
    input logic [4:0] register,
    input logic [4:0] destination,
    input logic [4:0] source_0,
    input logic [4:0] source_1,
    input logic [4:0] source_2,
    input logic [2:0] source_used
  );
    logic hit;
    hit = (register == destination);
    hit = hit | (source_used[0] & (register == source_0));
    hit = hit | (source_used[1] & (register == source_1));
    hit = hit | (source_used[2] & (register == source_2));
    return hit;
  endfunction

endpackage
