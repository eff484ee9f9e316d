// Reset from an all-X start, then every control output of vrf_top must be 0 or 1
`timescale 1ns / 1ps

module vrf_four_state_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_RING_CYCLES = 6;

  int run_cycles = 48;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire [15:0] scan_out;
  wire        op_ready;
  wire        operand_valid;
  wire [3:0]  operand_group;
  wire [4:0]  operand_destination;
  wire [1023:0] operand_0;
  wire [1023:0] operand_1;
  wire [1023:0] operand_2;
  wire        texture_ready;
  wire        ring_out;

  vrf_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (1'b0),
    .scan_clock_select  (1'b0),
    .scan_enable        (1'b0),
    .scan_clk0          (1'b0),
    .scan_clk1          (1'b0),
    .scan_clk2          (1'b0),
    .scan_clk3          (1'b0),
    .scan_in            (16'b0),
    .scan_out           (scan_out),
    .op_valid           (1'b0),
    .op_ready           (op_ready),
    .op_group           (4'b0),
    .op_source_0        (5'b0),
    .op_source_1        (5'b0),
    .op_source_2        (5'b0),
    .op_source_count    (2'b0),
    .op_destination     (5'b0),
    .op_mask            (32'b0),
    .operand_valid      (operand_valid),
    .operand_group      (operand_group),
    .operand_destination(operand_destination),
    .operand_0          (operand_0),
    .operand_1          (operand_1),
    .operand_2          (operand_2),
    .result_valid       (1'b0),
    .result_data        (1024'b0),
    .texture_valid      (1'b0),
    .texture_ready      (texture_ready),
    .texture_group      (4'b0),
    .texture_register   (5'b0),
    .texture_mask       (32'b0),
    .texture_data       (1024'b0),
    .ring_in            (1'b0),
    .ring_in_shift      (1'b0),
    .ring_in_capture    (1'b0),
    .ring_in_update     (1'b0),
    .ring_out           (ring_out)
  );

  // Clocks
  // The ring clock starts a quarter of a core cycle late so that its edges never meet the core's
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(CLK_PERIOD_NS / 4);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Outputs, sampled at every falling core edge after the release
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"op_ready", "texture_ready", "operand_valid", "operand_group",
                             "operand_destination", "ring_out", "scan_out"};
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit checking = 1'b0;

  function automatic bit unknown(input int index);
    case (index)
      0: return $isunknown(op_ready);
      1: return $isunknown(texture_ready);
      2: return $isunknown(operand_valid);
      3: return $isunknown(operand_group);
      4: return $isunknown(operand_destination);
      5: return $isunknown(ring_out);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown(index)) begin
          if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
          unknown_samples[index]++;
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", run_cycles));
    for (int index = 0; index < OUTPUTS; index++) unknown_samples[index] = 0;

    // Reset with both clocks running, released between edges
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(CLK_PERIOD_NS * 0.3);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("RESET released at %0.3f ns, after %0d rising ring_clk edges", $realtime, RESET_RING_CYCLES);
    checking = 1'b1;
    repeat (run_cycles) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    $display("OUTPUT op_ready %b", op_ready);
    $display("OUTPUT texture_ready %b", texture_ready);
    $display("OUTPUT operand_valid %b", operand_valid);
    $display("OUTPUT operand_group %b", operand_group);
    $display("OUTPUT operand_destination %b", operand_destination);
    $display("OUTPUT ring_out %b", ring_out);
    $display("OUTPUT scan_out %b", scan_out);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0)
        $display("UNKNOWN %s in %0d samples, first at %0.3f ns", names[index], unknown_samples[index],
                 first_unknown[index]);
    end
    $display("CHECKED %0d core cycles after the release", run_cycles);
    $finish;
  end

endmodule
