// Scan shift and capture test of the vrf_top netlist through all 16 chains.
// The chain tables, the DUT instance and the flop sampling tasks are included from files that
// scripts/scan_shift_testbench.py writes from the flow's chain files.

`timescale 1ns / 1ps

module scan_shift_tb;

  // Test ports
  reg        clk = 1'b0;
  reg        rst_n = 1'b1;
  reg        ring_clk = 1'b0;
  reg        ring_rst_n = 1'b1;
  reg        test_mode = 1'b0;
  reg        scan_clock_select = 1'b0;
  reg        scan_enable = 1'b0;
  reg        scan_clk0 = 1'b0;
  reg        scan_clk1 = 1'b0;
  reg        scan_clk2 = 1'b0;
  reg        scan_clk3 = 1'b0;
  reg [15:0] scan_in = 16'b0;
  wire [15:0] scan_out;

  integer seed = 1;
  integer first_seed;

  integer chain_number [0:15];
  integer chain_in [0:15];
  integer chain_out [0:15];
  integer chain_length [0:15];
  integer chain_base [0:15];
  integer chain_parity [0:15];

  `include "scan_chain_sizes.svh"

  localparam TAIL = 128;
  localparam BURST = MAX_LENGTH + TAIL;

  reg [FLOPS-1:0] state;
  reg [FLOPS-1:0] d_sample;
  reg [FLOPS-1:0] clock_sample;
  reg [FLOPS-1:0] clock_before;
  reg [FLOPS-1:0] loaded;
  reg [FLOPS-1:0] expected;
  reg [BURST-1:0] stream [0:15];
  reg [BURST-1:0] observed [0:15];

  `include "scan_chain_tasks.svh"

  // Per-chain results
  integer load_checked [0:15];
  integer load_missed [0:15];
  integer capture_checked [0:15];
  integer capture_missed [0:15];
  integer held [0:15];
  integer masked [0:15];
  integer unload_checked [0:15];
  integer unload_missed [0:15];
  integer flush_checked [0:15];
  integer flush_missed [0:15];
  integer x_outputs [0:15];
  integer reported [0:15];

  integer protocol_errors = 0;
  integer clock_errors = 0;
  integer chain;
  integer position;
  integer index;
  integer failures;
  integer total;
  reg     expected_bit;
  reg     observed_bit;

  // Protocol: the test signals move only while every clock is stopped low, and between two
  // changes every scan phase has pulsed equally often
  integer pulses [0:3];
  initial begin
    pulses[0] = 0; pulses[1] = 0; pulses[2] = 0; pulses[3] = 0;
  end
  always @(posedge scan_clk0) pulses[0] = pulses[0] + 1;
  always @(posedge scan_clk1) pulses[1] = pulses[1] + 1;
  always @(posedge scan_clk2) pulses[2] = pulses[2] + 1;
  always @(posedge scan_clk3) pulses[3] = pulses[3] + 1;

  always @(test_mode or scan_clock_select or scan_enable) begin
    if ({clk, scan_clk0, scan_clk1, scan_clk2, scan_clk3} !== 5'b0) begin
      protocol_errors = protocol_errors + 1;
      $display("ERROR: protocol: test_mode %b scan_clock_select %b scan_enable %b changed at %0t ps with clocks %b",
               test_mode, scan_clock_select, scan_enable, $time,
               {clk, scan_clk0, scan_clk1, scan_clk2, scan_clk3});
    end
    if (pulses[1] != pulses[0] || pulses[2] != pulses[0] || pulses[3] != pulses[0]) begin
      protocol_errors = protocol_errors + 1;
      $display("ERROR: protocol: burst of %0d, %0d, %0d and %0d pulses on scan_clk0 to 3 before %0t ps",
               pulses[0], pulses[1], pulses[2], pulses[3], $time);
    end
    pulses[0] = 0; pulses[1] = 0; pulses[2] = 0; pulses[3] = 0;
  end

  task set_test_signals(input mode, input clock_select, input enable);
    begin
      #1;
      test_mode = mode;
      scan_clock_select = clock_select;
      scan_enable = enable;
      #1;
    end
  endtask

  // One burst of whole shift cycles. Each cycle is 4 ns with the phases rising at 0, 1, 2 and 3 ns
  // and high for 2 ns. Every scan_in moves 0.5 ns before phase 0 and every scan_out is sampled
  // 0.25 ns before it, so observation n shows the chain ends after n shifts.
  task shift_burst(input integer cycles);
    integer n;
    integer j;
    begin
      for (n = 0; n < cycles; n = n + 1) begin
        #0.5;
        for (j = 0; j < CHAINS; j = j + 1) scan_in[chain_in[j]] = stream[j][n];
        #0.25;
        for (j = 0; j < CHAINS; j = j + 1) observed[j][n] = scan_out[chain_out[j]];
        #0.25 scan_clk0 = 1'b1; scan_clk2 = 1'b0;
        #1    scan_clk1 = 1'b1; scan_clk3 = 1'b0;
        #1    scan_clk2 = 1'b1; scan_clk0 = 1'b0;
        #1    scan_clk3 = 1'b1; scan_clk1 = 1'b0;
      end
      #1 scan_clk2 = 1'b0;
      #1 scan_clk3 = 1'b0;
    end
  endtask

  task new_streams;
    integer j;
    integer n;
    begin
      for (j = 0; j < CHAINS; j = j + 1)
        for (n = 0; n < BURST; n = n + 1) stream[j][n] = $random(seed);
    end
  endtask

  // After a burst of BURST cycles flop p holds the bit given at cycle BURST-1-p, inverted p+1 times
  task expect_load;
    integer j;
    integer p;
    begin
      for (j = 0; j < CHAINS; j = j + 1)
        for (p = 0; p < chain_length[j]; p = p + 1)
          expected[chain_base[j] + p] = stream[j][BURST - 1 - p] ^ ((p + 1) & 1);
    end
  endtask

  task check_state(input integer phase);
    integer j;
    integer p;
    integer i;
    begin
      for (j = 0; j < CHAINS; j = j + 1) reported[j] = 0;
      sample_state;
      for (j = 0; j < CHAINS; j = j + 1) begin
        for (p = 0; p < chain_length[j]; p = p + 1) begin
          i = chain_base[j] + p;
          if (expected[i] === 1'bx) begin
            if (phase == 1) masked[j] = masked[j] + 1;
          end else begin
            if (phase == 0) load_checked[j] = load_checked[j] + 1;
            else capture_checked[j] = capture_checked[j] + 1;
            if (state[i] !== expected[i]) begin
              if (phase == 0) load_missed[j] = load_missed[j] + 1;
              else capture_missed[j] = capture_missed[j] + 1;
              if (reported[j] < 5) begin
                reported[j] = reported[j] + 1;
                if (phase == 0)
                  $display("ERROR: chain %0d flop %0d after load holds QN %b, expected %b", chain_number[j], p,
                           state[i], expected[i]);
                else
                  $display("ERROR: chain %0d flop %0d after capture holds QN %b, expected %b", chain_number[j], p,
                           state[i], expected[i]);
              end
            end
          end
        end
      end
    end
  endtask

  // Observation n of a burst after the capture shows flop L-1-n, inverted n times, and from n = L
  // on the bit given at cycle n-L, inverted L times
  task check_unload;
    integer j;
    integer n;
    integer p;
    begin
      for (j = 0; j < CHAINS; j = j + 1) reported[j] = 0;
      for (j = 0; j < CHAINS; j = j + 1) begin
        for (n = 0; n < BURST; n = n + 1) begin
          observed_bit = observed[j][n];
          if (n < chain_length[j]) begin
            p = chain_length[j] - 1 - n;
            expected_bit = expected[chain_base[j] + p] ^ (n & 1);
          end else begin
            expected_bit = stream[j][n - chain_length[j]] ^ chain_parity[j];
          end
          if (expected_bit !== 1'bx) begin
            if (n < chain_length[j]) unload_checked[j] = unload_checked[j] + 1;
            else flush_checked[j] = flush_checked[j] + 1;
            if (observed_bit === 1'bx || observed_bit === 1'bz) x_outputs[j] = x_outputs[j] + 1;
            if (observed_bit !== expected_bit) begin
              if (n < chain_length[j]) unload_missed[j] = unload_missed[j] + 1;
              else flush_missed[j] = flush_missed[j] + 1;
              if (reported[j] < 10) begin
                reported[j] = reported[j] + 1;
                if (n < chain_length[j])
                  $display("ERROR: chain %0d unload bit %0d at scan_out[%0d] is %b, expected %b", chain_number[j], n,
                           chain_out[j], observed_bit, expected_bit);
                else
                  $display("ERROR: chain %0d flush bit %0d at scan_out[%0d] is %b, expected %b", chain_number[j], n,
                           chain_out[j], observed_bit, expected_bit);
              end
            end
          end
        end
      end
    end
  endtask

  // Flush from the unknown power-up state: only observations from n = L on are known
  task check_flush;
    integer j;
    integer n;
    begin
      for (j = 0; j < CHAINS; j = j + 1) reported[j] = 0;
      for (j = 0; j < CHAINS; j = j + 1) begin
        for (n = chain_length[j]; n < BURST; n = n + 1) begin
          expected_bit = stream[j][n - chain_length[j]] ^ chain_parity[j];
          flush_checked[j] = flush_checked[j] + 1;
          if (observed[j][n] === 1'bx || observed[j][n] === 1'bz) x_outputs[j] = x_outputs[j] + 1;
          if (observed[j][n] !== expected_bit) begin
            flush_missed[j] = flush_missed[j] + 1;
            if (reported[j] < 10) begin
              reported[j] = reported[j] + 1;
              $display("ERROR: chain %0d flush bit %0d at scan_out[%0d] is %b, expected %b", chain_number[j], n,
                       chain_out[j], observed[j][n], expected_bit);
            end
          end
        end
      end
    end
  endtask

  // Diagnosis of an unknown scan_out: the last flop of the chain against the port
  task explain_x;
    integer j;
    integer last;
    begin
      sample_state;
      for (j = 0; j < CHAINS; j = j + 1) begin
        last = chain_base[j] + chain_length[j] - 1;
        if (x_outputs[j] > 0)
          $display("ERROR: chain %0d: scan_out[%0d] was X %0d times, now %b with its last flop's QN at %b%s",
                   chain_number[j], chain_out[j], x_outputs[j], scan_out[chain_out[j]], state[last],
                   state[last] !== 1'bx && scan_out[chain_out[j]] === 1'bx ? " (a second driver on the port?)" : "");
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    first_seed = seed;
    describe_chains;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      load_checked[chain] = 0; load_missed[chain] = 0; capture_checked[chain] = 0; capture_missed[chain] = 0;
      held[chain] = 0; masked[chain] = 0; unload_checked[chain] = 0; unload_missed[chain] = 0;
      flush_checked[chain] = 0; flush_missed[chain] = 0; x_outputs[chain] = 0; reported[chain] = 0;
    end
    drive_other_inputs;
    if (!$test$plusargs("sram_x")) preset_memories;
    $display("scan shift simulation: %0d chains, %0d flops, longest chain %0d, bursts of %0d cycles, seed %0d",
             CHAINS, FLOPS, MAX_LENGTH, BURST, first_seed);

    // Shift: flush from power-up, which also loads the first pattern
    set_test_signals(1'b1, 1'b1, 1'b1);
    new_streams;
    shift_burst(BURST);
    check_flush;
    expect_load;
    loaded = expected;
    check_state(0);
    $display("load done at %0t ps", $time);

    // Capture: one clk pulse with the scan clocks stopped. A flop whose clock pin does not rise
    // (gated off) keeps its loaded value.
    set_test_signals(1'b1, 1'b0, 1'b0);
    #2;
    sample_d;
    sample_clock;
    clock_before = clock_sample;
    #0.5 clk = 1'b1;
    #0.25 sample_clock;
    #0.25 clk = 1'b0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (position = 0; position < chain_length[chain]; position = position + 1) begin
        index = chain_base[chain] + position;
        if (clock_before[index] !== 1'b0 || (clock_sample[index] !== 1'b0 && clock_sample[index] !== 1'b1)) begin
          clock_errors = clock_errors + 1;
          expected[index] = 1'bx;
          if (clock_errors <= 10)
            $display("ERROR: chain %0d flop %0d clock pin %b before and %b in the capture pulse",
                     chain_number[chain], position, clock_before[index], clock_sample[index]);
        end else if (clock_sample[index] === 1'b1) begin
          expected[index] = ~d_sample[index];
        end else begin
          expected[index] = loaded[index];
          held[chain] = held[chain] + 1;
        end
      end
    end
    check_state(1);
    $display("capture done at %0t ps", $time);

    // Shift: unload the captured bits, then a second flush
    set_test_signals(1'b1, 1'b1, 1'b1);
    new_streams;
    shift_burst(BURST);
    check_unload;
    expect_load;
    check_state(0);
    $display("unload and second load done at %0t ps", $time);
    explain_x;

    set_test_signals(1'b0, 1'b0, 1'b0);

    // Results
    failures = protocol_errors + clock_errors;
    total = 0;
    $display("chain  length  parity    load  miss  capture  miss  held  masked  unload  miss  flush  miss  x");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("%5d  %6d  %6d  %6d  %4d  %7d  %4d  %4d  %6d  %6d  %4d  %5d  %4d  %0d", chain_number[chain],
               chain_length[chain], chain_parity[chain], load_checked[chain], load_missed[chain],
               capture_checked[chain], capture_missed[chain], held[chain], masked[chain], unload_checked[chain],
               unload_missed[chain], flush_checked[chain], flush_missed[chain], x_outputs[chain]);
      failures = failures + load_missed[chain] + capture_missed[chain] + unload_missed[chain] +
                 flush_missed[chain];
      total = total + load_checked[chain] + capture_checked[chain] + unload_checked[chain] + flush_checked[chain];
    end
    $display("protocol errors %0d, clock pin errors %0d", protocol_errors, clock_errors);
    if (failures == 0) begin
      $display("SCAN SIM PASS: %0d bits compared, 0 mismatches", total);
      $finish;
    end else begin
      $display("SCAN SIM FAIL: %0d bits compared, %0d mismatches or unknown outputs", total, failures);
      $fatal(1);
    end
  end

endmodule
