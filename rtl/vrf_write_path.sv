// ALU result register, alignment stages and texture register that feed the bank write data

module vrf_write_path (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         result_valid,
  input  logic [255:0] result_data,
  input  logic         texture_load,
  input  logic [255:0] texture_data,
  input  logic         write_texture,
  output logic [255:0] new_data
);

  localparam int STAGES = vrf_pkg::ALIGN_STAGES;

  logic         result_clk;
  logic         texture_clk;
  logic [255:0] result_register;
  logic [255:0] texture_register;
  logic [255:0] aligned;

  // Result register
  vrf_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_valid),
    .test_enable(scan_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_register <= result_data;
  end

  // Alignment stages
  if (STAGES == 0) begin : g_no_align
    assign aligned = result_register;
  end else begin : g_align
    logic [STAGES-1:0] stage_load;
    logic [255:0]      stage_data [STAGES];

    // Stage s loads one edge after stage s - 1. The load bits have no reset
    // because a stray load at power-up only moves undefined data.
    always_ff @(posedge clk) begin
      stage_load[0] <= result_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_load[stage] <= stage_load[stage-1];
      end
    end

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      logic         stage_clk;
      logic [255:0] previous;
      logic [255:0] stored;

      if (stage == 0) begin : g_first
        assign previous = result_register;
      end else begin : g_next
        assign previous = stage_data[stage-1];
      end

      vrf_clock_gate u_gate (
        .clk        (clk),
        .enable     (stage_load[stage]),
        .test_enable(scan_enable),
        .gated_clk  (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        stored <= previous;
      end

      assign stage_data[stage] = stored;
    end

    assign aligned = stage_data[STAGES-1];
  end

  // Texture register
  vrf_clock_gate u_texture_gate (
    .clk        (clk),
    .enable     (texture_load),
    .test_enable(scan_enable),
    .gated_clk  (texture_clk)
  );

  always_ff @(posedge texture_clk) begin
    texture_register <= texture_data;
  end

  assign new_data = write_texture ? texture_register : aligned;

endmodule
