// Self-checking top-level testbench of vrf_top
//
// The bench plays a program from tests/cases/ (ops, texture returns and control
// steps, written with their expected operands by the reference model) against
// the block, answers every operand transfer with the ALU model below, and checks
// each operand against the model. Inputs are driven and outputs sampled at the
// falling edges, so every transfer is decided from registered ready values.

// State shared with the checkers of the ring crossing at the end of this file.
// tb/run_bench.sh binds them into the RTL's ring modules. Sign-off's runs keep
// to the ports, and a netlist has no such modules, so there they drop out.
package vrf_tb_pkg;
  bit failure_seen = 1'b0;
  string failure_message = "";
  bit test_mode = 1'b0;
  realtime mode_time = 0;
  bit ring_checked = 1'b0;
  bit request_sync_bound = 1'b0;
  bit acknowledge_sync_bound = 1'b0;
  logic request_sync_out = 1'b0;
  logic acknowledge_sync_out = 1'b0;
  bit transfer_loaded = 1'b0;
  bit config_held [logic [22:0]];

  function automatic void note_failure(input string message);
    if (!failure_seen) failure_message = message;
    failure_seen = 1'b1;
  endfunction
endpackage

module vrf_tb;

  localparam int ALU_LATENCY = vrf_pkg::ALU_LATENCY;
  localparam int COLLECTOR_ENTRIES = vrf_pkg::COLLECTOR_ENTRIES;
  localparam bit ONE_ENTRY = COLLECTOR_ENTRIES == 1;

  localparam int MAX_OPS = 8192;
  localparam int MAX_RETURNS = 1024;
  localparam int MAX_EXPECT = 8192;
  localparam int MAX_STEPS = 512;
  localparam int QUEUE_SLOTS = 1024;
  localparam int RING_PROGRAM_SLOTS = 512;
  localparam int CHAIN_BITS = 103;
  localparam int HELD_RETURNS = 64;
  localparam int LATENCY_BOUND = 12;

  // Rates and slot bounds. With one collector entry an op blocks the next
  // cycle's slot, and the requirement then asks for one op every two cycles.
  // A consumed return costs its bank at most 4 slots at every size.
  localparam real ISSUE_RATE_MIN = ONE_ENTRY ? 50.0 : 99.5;
  localparam int LOST_SLOTS_BOUND = 4;

  // Slots a bank with a ready op may leave empty in a row. Past the threshold
  // it gives returns two at most, and at one entry the specification allows
  // eight (issue 36 cycles after the bank's previous op). Below the threshold
  // one entry allows four (20 cycles) and more entries none. The slacks count
  // from the op's first slot, which is at least 4 cycles after the bank's
  // previous op, so they come to 16 and 32 cycles at one entry.
  localparam int RETURN_RUN_BOUND = ONE_ENTRY ? 8 : 2;
  localparam int FAIRNESS_RUN_BOUND = ONE_ENTRY ? 4 : 0;
  localparam int FAIRNESS_SLACK = 4 * FAIRNESS_RUN_BOUND;
  localparam int THRESHOLD_FAIRNESS_SLACK = 4 * RETURN_RUN_BOUND;
  // Returns of the threshold fairness phase, and how many come before the op
  // under test, so that they can take its slots. Four would do, as three of
  // them drain in free write slots before its second slot for returns.
  localparam int THRESHOLD_FAIRNESS_RETURNS = 40;
  localparam int EARLY_RETURNS = 6;
  // Drain sweep of the buffer run: five writes per bank fill the queues, and
  // the queues' last ops end the chains about 48 cycles after the returns
  // start, which leaves room for 44 to arrive. The drains start about 7
  // cycles after the chains' last operands and last one cycle per return.
  localparam int DRAIN_SWEEP_LINKS = 5;
  localparam int DRAIN_SWEEP_HELD = 44;
  localparam int DRAIN_SWEEP_OFFSETS = DRAIN_SWEEP_HELD + 12;
  localparam int DRAIN_SWEEP_GROUP = 6;
  localparam int READY_RING_CYCLES = 16;
  localparam int LANDING_RING_CYCLES = 9;
  localparam int RESET_LANDING_RING_CYCLES = 8;
  localparam int SNAPSHOT_RING_CYCLES = 10;
  // A capture returns a snapshot at most this old. After a ring reset it may
  // read zeros for as long.
  localparam int SNAPSHOT_AGE_RING_CYCLES = 8;
  localparam int HISTORY_CYCLES = 256;
  // Power-up with reads: four ring resets of 10 ring cycles, the core clock
  // stopped but for one edge in each of the last three, then rst_n released
  // after 70 cycles of the running core clock.
  localparam int POWER_UP_ROUNDS = 4;
  localparam int POWER_UP_CORE_CYCLES = 70;
  localparam int POWER_UP_RING_CYCLES = 10;
  // Ring reset sweep: where ring_rst_n falls after a rising ring edge (the
  // falling edge is at 5,025 ps), how long it stays low before a read, and
  // the bits a read shifts out, up to op_stall.
  localparam int SWEEP_OFFSETS_PS [24] = '{
    0, 1, 10047, 5024, 5026, 419, 838, 1256, 1675, 2094, 2512, 2931,
    3350, 3769, 4188, 4606, 5444, 5863, 6281, 6700, 7538, 8375, 9213, 9631};
  localparam int SWEEP_HOLDS [12] = '{4, 50, 9, 27, 4, 13, 38, 6, 21, 4, 45, 16};
  localparam int SWEEP_READ_BITS = 39;
  // A read takes 104 ring cycles, so repeated captures stand 123 apart. The
  // ring clock slips one core cycle in 20 ring cycles, so seven captures step
  // through that slip in threes and meet every phase of the handshake round.
  localparam int STEADY_READS = 7;
  localparam int STEADY_GAP_RING_CYCLES = 19;
  localparam int STALL_LIMIT = 3000;
  // Half a percent off 10 ns, so that the ring edges walk through every phase
  // of the core clock and the crossings see every alignment.
  localparam real RING_PERIOD_NS = 10.05;
  localparam real SCAN_PERIOD_NS = 4.0;
  localparam int SHIFT_CYCLES = 4800;
  localparam logic [6:0] THRESHOLD_RESET = 7'd48;
  localparam logic [15:0] ENABLE_RESET = 16'hffff;

  // op flags and step actions, as in model/vrf_model.py
  localparam int OP_WINDOW = 1 << 0;
  localparam int OP_LATENCY = 1 << 1;
  localparam int OP_AMBIGUOUS = 1 << 2;
  localparam int OP_DROPPED = 1 << 3;
  localparam int OP_ISOLATED = 1 << 4;
  localparam int OP_STRICT = 1 << 5;
  localparam int OP_NO_STALL = 1 << 6;
  localparam int OP_CONSUMER = 1 << 7;
  localparam int OP_POSITION = 1 << 8;
  localparam int OP_BURST = 1 << 9;
  localparam int OP_SPACING = 1 << 10;
  localparam int OP_FAIRNESS = 1 << 11;
  localparam int OP_IDLE_CONSUMER = 1 << 12;

  localparam int STEP_END = 0;
  localparam int STEP_DRAIN = 1;
  localparam int STEP_WAIT = 2;
  localparam int STEP_RING = 3;
  localparam int STEP_CORE_RESET = 4;
  localparam int STEP_RING_RESET = 5;
  localparam int STEP_BOTH_RESET = 6;
  localparam int STEP_TRANSFER_RESET = 7;
  localparam int STEP_RANDOM_INPUTS = 8;
  localparam int STEP_ARM_BUFFER = 9;
  localparam int STEP_CHECK_BUFFER = 10;
  localparam int STEP_CHECK_BURST = 11;
  localparam int STEP_RING_WAIT = 12;
  localparam int STEP_CAPTURE_RING_RESET = 13;
  localparam int STEP_POWER_UP_READ = 14;
  localparam int STEP_RING_RESET_SWEEP = 15;

  localparam int RING_READ = 1 << 0;
  localparam int RING_UPDATE = 1 << 1;
  localparam int RING_SETTLE = 1 << 2;
  localparam int RING_RELEASE = 1 << 3;
  localparam int RING_EXACT_STALLS = 1 << 4;
  localparam int RING_NO_SHIFT = 1 << 5;
  localparam int RING_BACKGROUND = 1 << 6;
  localparam int RING_PRECEDENCE = 1 << 7;
  localparam int RING_HAZARD_EXACT = 3 << 8;

  localparam int RESET_OFFER = 1 << 0;
  localparam int RESET_RANDOM_INPUTS = 1 << 1;
  localparam int RESET_RING_ACCESS = 1 << 2;

  localparam int EXPECT_ZERO = 1;
  localparam int EXPECT_NONZERO = 2;

  // ring micro-op bits
  localparam int MICRO_SHIFT = 1 << 0;
  localparam int MICRO_CAPTURE = 1 << 1;
  localparam int MICRO_UPDATE = 1 << 2;
  localparam int MICRO_IN = 1 << 3;
  localparam int MICRO_SAMPLE = 1 << 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_clock_select = 1'b0;
  logic scan_enable = 1'b0;
  logic [3:0] scan_clock = 4'b0;
  logic [15:0] scan_in = 16'b0;
  logic [15:0] scan_out;

  logic op_valid = 1'b0;
  logic op_ready;
  logic [3:0] op_group = 4'b0;
  logic [4:0] op_source_0 = 5'b0;
  logic [4:0] op_source_1 = 5'b0;
  logic [4:0] op_source_2 = 5'b0;
  logic [1:0] op_source_count = 2'b0;
  logic [4:0] op_destination = 5'b0;
  logic [31:0] op_mask = 32'b0;

  logic operand_valid;
  logic [3:0] operand_group;
  logic [4:0] operand_destination;
  logic [1023:0] operand_0;
  logic [1023:0] operand_1;
  logic [1023:0] operand_2;

  logic result_valid = 1'b0;
  logic [1023:0] result_data = '0;

  logic texture_valid = 1'b0;
  logic texture_ready;
  logic [3:0] texture_group = 4'b0;
  logic [4:0] texture_register = 5'b0;
  logic [31:0] texture_mask = 32'b0;
  logic [1023:0] texture_data = '0;

  logic ring_in = 1'b0;
  logic ring_in_shift = 1'b0;
  logic ring_in_capture = 1'b0;
  logic ring_in_update = 1'b0;
  logic ring_out;

  vrf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_clock_select(scan_clock_select),
    .scan_enable(scan_enable),
    .scan_clk0(scan_clock[0]),
    .scan_clk1(scan_clock[1]),
    .scan_clk2(scan_clock[2]),
    .scan_clk3(scan_clock[3]),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_group(op_group),
    .op_source_0(op_source_0),
    .op_source_1(op_source_1),
    .op_source_2(op_source_2),
    .op_source_count(op_source_count),
    .op_destination(op_destination),
    .op_mask(op_mask),
    .operand_valid(operand_valid),
    .operand_group(operand_group),
    .operand_destination(operand_destination),
    .operand_0(operand_0),
    .operand_1(operand_1),
    .operand_2(operand_2),
    .result_valid(result_valid),
    .result_data(result_data),
    .texture_valid(texture_valid),
    .texture_ready(texture_ready),
    .texture_group(texture_group),
    .texture_register(texture_register),
    .texture_mask(texture_mask),
    .texture_data(texture_data),
    .ring_in(ring_in),
    .ring_in_shift(ring_in_shift),
    .ring_in_capture(ring_in_capture),
    .ring_in_update(ring_in_update),
    .ring_out(ring_out)
  );

  // run settings
  string test_name = "";
  real period_ns = 1.0;
  int seed = 0;
  bit jitter = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  // program
  logic [255:0] op_memory [MAX_OPS];
  logic [127:0] return_memory [MAX_RETURNS];
  logic [1023:0] texture_memory [MAX_RETURNS];
  logic [1023:0] expect_memory [MAX_EXPECT];
  logic [127:0] step_memory [MAX_STEPS];
  int op_total = 0;
  int return_total = 0;
  int step_total = 0;

  // stream state
  int ops_accepted = 0;
  int returns_accepted = 0;
  int op_limit = 0;
  int return_limit = 0;
  longint last_op_accept_cycle = 0;
  longint last_return_accept_cycle = 0;
  int returns_at_cycle_start = 0;
  bit random_inputs = 1'b0;

  // per-bank queues of accepted ops awaiting operands
  int queue_op [4][QUEUE_SLOTS];
  longint queue_cycle [4][QUEUE_SLOTS];
  int queue_head [4] = '{0, 0, 0, 0};
  int queue_tail [4] = '{0, 0, 0, 0};
  int firm_pending = 0;

  // ALU model pipeline, indexed by cycle
  bit alu_valid [16];
  logic [1023:0] alu_data [16];

  // clocks
  bit clocks_configured = 1'b0;
  bit clk_running = 1'b0;
  bit ring_running = 1'b0;
  bit scan_running = 1'b0;
  int scan_edges [4] = '{0, 0, 0, 0};

  // core side status
  longint cycle = 0;
  bit core_live = 1'b0;
  bit core_counting = 1'b0;
  int core_reset_request = 0;
  bit core_reset_offer = 1'b0;
  int core_reset_left = 0;
  int core_reset_phase = 0;
  realtime core_release_time = 0;
  bit core_reset_done = 1'b0;
  bit core_asserted_now = 1'b0;

  // ring side status
  int ring_reset_request = 0;
  int ring_reset_left = 0;
  int ring_reset_phase = 0;
  bit ring_reset_random = 1'b0;
  bit ring_reset_done = 1'b0;
  bit ring_start_after_reset = 1'b0;
  logic [7:0] ring_program [RING_PROGRAM_SLOTS];
  int ring_program_length = 0;
  int ring_program_index = 0;
  bit ring_active = 1'b0;
  bit ring_done = 1'b1;
  int ring_sample_count = 0;
  logic [CHAIN_BITS-1:0] ring_read_bits = '0;
  logic [31:0] ring_expected_config = 32'b0;
  bit ring_pending_check = 1'b0;
  realtime ring_release_time = 0;
  realtime ring_leave_time = 0;
  int ring_edges_since_release = 0;

  // bench's own counts, cleared with the core
  int op_stall_count = 0;
  int texture_stall_count = 0;
  int dropped_count = 0;

  // The three counts of every core cycle, to date a counter snapshot. They
  // are unknown after random inputs until the next core reset, and the
  // dropped count also while an op that may be dropped is unresolved.
  int history_counts [3][HISTORY_CYCLES];
  bit history_known [3][HISTORY_CYCLES];
  bit counts_unknown = 1'b0;
  int ambiguous_open = 0;
  bit capture_noted = 1'b0;
  bit capture_zeros_allowed = 1'b0;
  longint capture_cycle = 0;
  int capture_window_length = 0;
  int capture_counts [3][HISTORY_CYCLES];
  bit capture_known [3];

  // ring reset sweep
  bit sweep_running = 1'b0;
  int sweep_group = 0;
  int sweep_register = 0;

  // figures and monitors
  int rotation_phase = -1;
  longint last_operand_cycle [4] = '{-1, -1, -1, -1};
  longint last_operand_any = 0;
  longint window_first = -1;
  longint window_last = -1;
  int window_ops = 0;
  realtime window_start_time = 0;
  realtime window_end_time = 0;
  int latency_worst = 0;
  int latency_ops = 0;
  int latency_seen [4][4];
  int latency_value [4][4];
  int lost_worst = -1;
  int lost_sum = 0;
  int consumers = 0;
  int fairness_ops = 0;
  int fairness_late = 0;
  int fairness_worst = 0;
  int fairness_slack = FAIRNESS_SLACK;
  longint burst_first = -1;
  longint burst_last = -1;
  int burst_ops = 0;
  int burst_run_worst = 0;
  bit buffer_armed = 1'b0;
  int buffer_arm_count = 0;
  int buffer_low_run = 0;
  int buffer_run_start = 0;
  int buffer_fall_count = -1;
  int buffer_fall_empty = 0;
  int buffer_empty_cycles = 0;
  int buffer_low_cycles = 0;
  int buffer_early_low = -1;
  int returns_since_reset = 0;
  // issue slots left empty while the bank had an op that could have taken them
  int idle_waits = 0;
  bit idle_unknown = 1'b0;
  longint idle_history_cycle [64];
  logic [3:0] idle_history_banks [64];
  int idle_history_count = 0;
  bit texture_open = 1'b0;
  int operands_checked = 0;
  logic [1023:0] held_operand [3];
  bit held_known = 1'b0;
  int lanes_checked = 0;
  int same_cycle_readers = 0;
  int next_cycle_readers = 0;
  int last_return_group = -1;
  int last_return_register = -1;
  longint last_return_cycle = -10;
  int ambiguous_last [16];
  int ambiguous_changes [16];
  longint progress_cycle = 0;

  // small helpers

  // Only the first failure is reported, since $finish ends the run after
  // the current time step.
  bit failed = 1'b0;
  task automatic fail(input string message);
    if (!failed) $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // An issue-rate miss is reported where it happens, but the run goes on so
  // that its other checks still run at one entry, where the rate is a known
  // miss. The run then ends on the first such line.
  string rate_miss = "";
  task automatic miss_rate(input string message);
    string line;
    line = $sformatf("BENCH FAIL %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $realtime);
    $display("%s", line);
    if (rate_miss == "") rate_miss = line;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [1023:0] random_row();
    logic [1023:0] row;
    for (int lane = 0; lane < 32; lane++) row[32*lane +: 32] = next_random();
    return row;
  endfunction

  function automatic logic [31:0] alu_lane(logic [31:0] a, logic [31:0] b, logic [31:0] c,
                                           int lane, int destination, int group);
    logic [31:0] salt;
    salt = 32'(lane + 32 * destination + 1024 * group + 1) * 32'h9e37_79b1;
    return (a ^ {b[26:0], b[31:27]}) + c + salt;
  endfunction

  // op record fields
  function automatic int op_flags(int index);         return int'(op_memory[index][255:240]); endfunction
  function automatic int op_delay(int index);         return int'(op_memory[index][239:224]); endfunction
  function automatic int op_returns_before(int index); return int'(op_memory[index][223:208]); endfunction
  function automatic int op_expect(int index);        return int'(op_memory[index][207:192]); endfunction
  function automatic int op_position(int index);      return int'(op_memory[index][191:184]); endfunction
  function automatic int op_group_of(int index);      return int'(op_memory[index][183:176]); endfunction
  function automatic int op_count(int index);         return int'(op_memory[index][175:168]); endfunction
  function automatic int op_source(int index, int slot);
    return int'(op_memory[index][167 - 8*slot -: 8]);
  endfunction
  function automatic int op_destination_of(int index); return int'(op_memory[index][143:136]); endfunction
  function automatic logic [31:0] op_mask_of(int index); return op_memory[index][127:96]; endfunction
  function automatic logic [31:0] op_check(int index, int slot);
    return op_memory[index][95 - 32*slot -: 32];
  endfunction

  // return record fields
  function automatic int return_delay(int index);      return int'(return_memory[index][111:96]); endfunction
  function automatic int return_ops_before(int index); return int'(return_memory[index][95:80]); endfunction
  function automatic int return_group_of(int index);   return int'(return_memory[index][79:72]); endfunction
  function automatic int return_register_of(int index); return int'(return_memory[index][71:64]); endfunction
  function automatic logic [31:0] return_mask_of(int index); return return_memory[index][63:32]; endfunction

  // step record fields
  function automatic int step_action(int index);  return int'(step_memory[index][127:120]); endfunction
  function automatic int step_op_gate(int index); return int'(step_memory[index][119:104]); endfunction
  function automatic int step_return_gate(int index); return int'(step_memory[index][103:88]); endfunction
  function automatic int step_arg0(int index);    return int'(step_memory[index][87:64]); endfunction
  function automatic logic [31:0] step_arg1(int index); return step_memory[index][63:32]; endfunction
  function automatic logic [31:0] step_arg2(int index); return step_memory[index][31:0]; endfunction

  function automatic bit op_touches(int index, int group, int register);
    if (op_group_of(index) != group) return 1'b0;
    for (int slot = 0; slot < op_count(index); slot++)
      if (op_source(index, slot) == register) return 1'b1;
    return op_mask_of(index) != 0 && op_destination_of(index) == register;
  endfunction

  function automatic bit queues_empty();
    for (int bank = 0; bank < 4; bank++)
      if (queue_head[bank] != queue_tail[bank]) return 1'b0;
    return 1'b1;
  endfunction

  // clocks

  initial begin
    wait (clocks_configured);
    forever begin
      #(period_ns / 2.0);
      if (clk_running) clk = ~clk;
      else clk = 1'b0;
    end
  end

  // The ring clock starts off the core edges to keep the two domains apart.
  initial begin
    wait (clocks_configured);
    #(0.37);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (ring_running) ring_clk = ~ring_clk;
      else ring_clk = 1'b0;
    end
  end

  // scan protocol assertion
  // test_mode, scan_clock_select and scan_enable may change only while clk and
  // the four scan clocks are stopped low.
  logic [2:0] modes_seen = 3'b000;
  always @(test_mode or scan_clock_select or scan_enable) begin
    if ({test_mode, scan_clock_select, scan_enable} !== modes_seen) begin
      modes_seen = {test_mode, scan_clock_select, scan_enable};
      if (clk_running || clk !== 1'b0 || scan_running || scan_clock !== 4'b0)
        fail($sformatf("scan protocol: test_mode, scan_clock_select or scan_enable changed while a clock ran (clk %b running %b, scan clocks %b running %b)",
                       clk, clk_running, scan_clock, scan_running));
    end
  end

  always @(posedge scan_clock[0]) scan_edges[0]++;
  always @(posedge scan_clock[1]) scan_edges[1]++;
  always @(posedge scan_clock[2]) scan_edges[2]++;
  always @(posedge scan_clock[3]) scan_edges[3]++;

  always @(test_mode) begin
    vrf_tb_pkg::test_mode = test_mode === 1'b1;
    vrf_tb_pkg::mode_time = $realtime;
  end

  // ring_out falls with ring_rst_n, before any edge of the ring's clock, and
  // stays low from time zero while ring_rst_n is held low at power-up. That
  // holds in capture mode too, where the ring runs on clk and its registers
  // take the reset only at the next clk edge. ring_out can change only at an
  // edge of the ring's clock or with ring_rst_n, so we look 2 ps after each of
  // those, where no other event of the bench falls.
  task automatic check_ring_out_later();
    fork
      begin
        #(0.002);
        if (ring_rst_n === 1'b0 && ring_out !== 1'b0)
          fail($sformatf("ring_out %b while ring_rst_n is low with test_mode %b (ring_out must fall with ring_rst_n, asserted asynchronously)",
                         ring_out, test_mode));
      end
    join_none
  endtask

  initial check_ring_out_later();
  always @(negedge ring_rst_n) check_ring_out_later();
  always @(posedge ring_clk) if (ring_rst_n === 1'b0) check_ring_out_later();
  always @(posedge clk) if (test_mode === 1'b1 && ring_rst_n === 1'b0) check_ring_out_later();

  // The ring leaves reset at the second edge after ring_rst_n rises, and the
  // third is the first that acts on a capture. Each access dates its first
  // capture against the counts of the core cycles before it.
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_edges_since_release = 0;
    end else if (ring_edges_since_release < 3) begin
      ring_edges_since_release++;
      if (ring_edges_since_release == 2) ring_leave_time = $realtime;
    end
    if (ring_active && !capture_noted && ring_in_capture === 1'b1 && test_mode === 1'b0
        && ring_edges_since_release >= 3)
      note_capture();
  end

  task automatic note_capture();
    int slot;
    capture_noted = 1'b1;
    capture_cycle = cycle;
    capture_zeros_allowed = $realtime - ring_leave_time <= SNAPSHOT_AGE_RING_CYCLES * RING_PERIOD_NS + 0.5;
    // The counters follow the ports two cycles behind the bench's counts.
    capture_window_length = int'(SNAPSHOT_AGE_RING_CYCLES * RING_PERIOD_NS / period_ns) + 4;
    capture_known = '{cycle >= capture_window_length, cycle >= capture_window_length, cycle >= capture_window_length};
    if (cycle < capture_window_length) return;
    for (int back = 0; back < capture_window_length; back++) begin
      slot = int'((cycle - back) % HISTORY_CYCLES);
      for (int kind = 0; kind < 3; kind++) begin
        capture_counts[kind][back] = history_counts[kind][slot];
        if (!history_known[kind][slot]) capture_known[kind] = 1'b0;
      end
    end
  endtask

  function automatic bit in_capture_window(input int kind, input int value);
    for (int back = 0; back < capture_window_length; back++)
      if (value == (capture_counts[kind][back] > 65535 ? 65535 : capture_counts[kind][back])) return 1'b1;
    return 1'b0;
  endfunction

  // A capture returns a snapshot at most 8 ring cycles old, or zeros within
  // 8 ring cycles after the ring leaves reset. The counters that the access
  // shifted out are compared with the bench's counts.
  task automatic check_snapshot_age();
    int fields [3];
    bit read [3];
    bit zeros;
    string names [3];
    names = '{"op_stall", "texture_stall", "dropped_ops"};
    fields = '{int'(ring_read_bits[38:23]), int'(ring_read_bits[54:39]), int'(ring_read_bits[102:87])};
    read = '{ring_sample_count >= 39, ring_sample_count >= 55, ring_sample_count >= CHAIN_BITS};
    zeros = !(ring_sample_count >= CHAIN_BITS && ring_read_bits[86:55] != 0);
    for (int kind = 0; kind < 3; kind++) if (read[kind] && fields[kind] != 0) zeros = 1'b0;
    if (zeros && capture_zeros_allowed) return;
    for (int kind = 0; kind < 3; kind++)
      if (read[kind] && capture_known[kind] && !in_capture_window(kind, fields[kind]))
        fail($sformatf("ring capture in cycle %0d read %s %0d, but the counter went from %0d to %0d in the %0d ring cycles before it (a snapshot is at most %0d ring cycles old)",
                       capture_cycle, names[kind], fields[kind], capture_counts[kind][capture_window_length - 1],
                       capture_counts[kind][0], SNAPSHOT_AGE_RING_CYCLES, SNAPSHOT_AGE_RING_CYCLES));
  endtask

  // core side, once per cycle at the falling edge

  task automatic check_operands();
    int bank;
    int index;
    int flags;
    int base;
    int latency;
    longint accept_cycle;
    bit matched;
    logic [1023:0] received [3];
    logic [1023:0] result;

    bank = int'(operand_group) % 4;
    matched = 1'b0;
    index = -1;
    accept_cycle = 0;
    while (!matched) begin
      if (queue_head[bank] == queue_tail[bank]) begin
        fail($sformatf("operands for group %0d r%0d with no op waiting in bank %0d",
                       operand_group, operand_destination, bank));
        return;
      end
      index = queue_op[bank][queue_head[bank] % QUEUE_SLOTS];
      accept_cycle = queue_cycle[bank][queue_head[bank] % QUEUE_SLOTS];
      queue_head[bank]++;
      flags = op_flags(index);
      if (op_group_of(index) == int'(operand_group) && op_destination_of(index) == int'(operand_destination)) begin
        matched = 1'b1;
      end else if (flags & OP_AMBIGUOUS) begin
        note_ambiguous(index, 1'b0);
      end else begin
        fail($sformatf("op %0d (group %0d r%0d) expected next in bank %0d, operands came for group %0d r%0d",
                       index, op_group_of(index), op_destination_of(index), bank,
                       operand_group, operand_destination));
        return;
      end
    end
    if (flags & OP_AMBIGUOUS) note_ambiguous(index, 1'b1);
    else firm_pending--;
    operands_checked++;

    // data against the model
    received[0] = operand_0;
    received[1] = operand_1;
    received[2] = operand_2;
    base = op_expect(index);
    for (int slot = 0; slot < 3; slot++) begin
      if (slot < op_count(index)) begin
        logic [31:0] check;
        check = op_check(index, slot);
        for (int lane = 0; lane < 32; lane++) begin
          if (check[lane]) lanes_checked++;
          if (check[lane] && received[slot][32*lane +: 32] !== expect_memory[base + slot][32*lane +: 32]) begin
            fail($sformatf("op %0d group %0d slot %0d lane %0d: got %08h, expected %08h",
                           index, op_group_of(index), slot, lane,
                           received[slot][32*lane +: 32], expect_memory[base + slot][32*lane +: 32]));
            return;
          end
        end
      end
    end

    // rotation: every bank's operands leave in its own cycle of four
    if (rotation_phase < 0) begin
      rotation_phase = int'((cycle - bank) % 4);
      for (int entry = 0; entry < idle_history_count; entry++) begin
        int slot_bank;
        slot_bank = int'((idle_history_cycle[entry] - rotation_phase) % 4);
        if (slot_bank < 0) slot_bank += 4;
        if (idle_history_banks[entry][slot_bank]) idle_waits++;
      end
      idle_history_count = 0;
    end
    else if (int'((cycle - bank) % 4) != rotation_phase)
      fail($sformatf("op %0d of bank %0d left out of its rotation slot", index, bank));

    // exact distance to the bank's previous transfer, as the issue rules give it
    if ((flags & OP_SPACING) && cycle - last_operand_cycle[bank] != longint'(op_position(index)))
      fail($sformatf("op %0d of bank %0d left %0d cycles after the bank's previous op, expected %0d",
                     index, bank, cycle - last_operand_cycle[bank], op_position(index)));

    latency = int'(cycle - accept_cycle);
    if (flags & OP_LATENCY) begin
      int position;
      position = int'((accept_cycle - bank - rotation_phase) % 4);
      if (position < 0) position += 4;
      if (latency > LATENCY_BOUND)
        fail($sformatf("op %0d of bank %0d: operand latency %0d cycles, bound %0d", index, bank, latency, LATENCY_BOUND));
      if (latency_seen[bank][position] != 0 && latency_value[bank][position] != latency)
        fail($sformatf("op %0d of bank %0d: latency %0d at rotation position %0d, earlier %0d",
                       index, bank, latency, position, latency_value[bank][position]));
      latency_seen[bank][position]++;
      latency_value[bank][position] = latency;
      if (latency > latency_worst) latency_worst = latency;
      latency_ops++;
    end

    if (flags & OP_WINDOW) begin
      if (window_first < 0) begin
        window_first = cycle;
        window_start_time = $realtime;
      end
      window_last = cycle;
      window_end_time = $realtime;
      window_ops++;
    end

    // A bank gives returns at most two issue slots in a row while it holds an
    // op that could issue. An op accepted at x could have left at x + 8.
    if (flags & OP_BURST) begin
      if (burst_first < 0) burst_first = cycle;
      burst_last = cycle;
      burst_ops++;
      if (last_operand_cycle[bank] >= 0 && accept_cycle + 8 <= last_operand_cycle[bank] + 4) begin
        int run;
        run = int'((cycle - last_operand_cycle[bank]) / 4) - 1;
        if (run > burst_run_worst) burst_run_worst = run;
        if (run > RETURN_RUN_BOUND)
          fail($sformatf("bank %0d left %0d issue slots in a row empty while op %0d could issue, bound %0d",
                         bank, run, index, RETURN_RUN_BOUND));
      end
    end

    // The first slot an op can take is 8 cycles after its acceptance and a
    // rotation after its bank's previous op. Nothing else holds these ops, so
    // they leave there, or within fairness_slack of it.
    if (flags & OP_FAIRNESS) begin
      int late;
      late = int'(cycle - first_slot(bank, accept_cycle));
      if (late > fairness_worst) fairness_worst = late;
      if (late > 0) fairness_late++;
      fairness_ops++;
      if (late < 0 || late > fairness_slack)
        fail($sformatf("op %0d of bank %0d left %0d cycles after its first slot, allowed %0d with %0d collector entries",
                       index, bank, late, fairness_slack, COLLECTOR_ENTRIES));
    end

    // Slots lost by a consumer of a held return are the gap in its bank's
    // operand stream just before it, since the bank was otherwise kept busy.
    // A consumer on an idle bank loses the slots after its first one.
    if (flags & (OP_CONSUMER | OP_IDLE_CONSUMER)) begin
      int lost;
      if ((flags & OP_CONSUMER) && last_operand_cycle[bank] < 0)
        fail($sformatf("consumer op %0d has no earlier op in its bank", index));
      if (flags & OP_CONSUMER) lost = int'((cycle - last_operand_cycle[bank]) / 4) - 1;
      else lost = int'((cycle - first_slot(bank, accept_cycle)) / 4);
      if (lost > lost_worst) lost_worst = lost;
      lost_sum += lost;
      consumers++;
    end

    last_operand_cycle[bank] = cycle;
    last_operand_any = cycle;
    progress_cycle = cycle;

    // ALU model: unread slots count as zero
    for (int slot = 0; slot < 3; slot++)
      if (slot >= op_count(index)) received[slot] = '0;
    for (int lane = 0; lane < 32; lane++)
      result[32*lane +: 32] = alu_lane(received[0][32*lane +: 32], received[1][32*lane +: 32],
                                       received[2][32*lane +: 32], lane,
                                       int'(operand_destination), int'(operand_group));
    alu_valid[(cycle + ALU_LATENCY - 1) % 16] = 1'b1;
    alu_data[(cycle + ALU_LATENCY - 1) % 16] = result;
  endtask

  function automatic longint first_slot(input int bank, input longint accept_cycle);
    longint first;
    first = accept_cycle + 8;
    if (last_operand_cycle[bank] >= 0 && last_operand_cycle[bank] + 4 > first) first = last_operand_cycle[bank] + 4;
    while ((first - bank - rotation_phase) % 4 != 0) first++;
    return first;
  endfunction

  // An op that may have been dropped (its enable changed around its
  // acceptance) resolves once; per group and window the outcome may change once.
  task automatic note_ambiguous(input int index, input bit completed);
    int group;
    group = op_group_of(index);
    if (ambiguous_open > 0) ambiguous_open--;
    if (!completed) dropped_count++;
    if (ambiguous_last[group] >= 0 && ambiguous_last[group] != int'(completed))
      ambiguous_changes[group]++;
    ambiguous_last[group] = int'(completed);
    if (ambiguous_changes[group] > 1)
      fail($sformatf("group %0d: ops around an enable change were dropped out of order (op %0d)", group, index));
  endtask

  task automatic flush_core();
    for (int bank = 0; bank < 4; bank++) queue_head[bank] = queue_tail[bank];
    firm_pending = 0;
    for (int slot = 0; slot < 16; slot++) alu_valid[slot] = 1'b0;
    op_stall_count = 0;
    texture_stall_count = 0;
    dropped_count = 0;
    for (int bank = 0; bank < 4; bank++) last_operand_cycle[bank] = -1;
    rotation_phase = -1;
    ambiguous_open = 0;
    returns_since_reset = 0;
    texture_open = 1'b0;
    idle_waits = 0;
    idle_unknown = 1'b0;
    idle_history_count = 0;
  endtask

  // An op accepted in cycle x can leave at x + 8 at the earliest, so an empty
  // slot whose operands would have left in cycle c had a waiting op when its
  // bank's oldest pending op was accepted by c - 8. Until the first transfer
  // after a reset shows the rotation, the slots are kept and counted then.
  task automatic note_empty_slot();
    logic [3:0] waiting;
    logic [3:0] ambiguous;
    waiting = 4'b0;
    ambiguous = 4'b0;
    for (int bank = 0; bank < 4; bank++) begin
      if (queue_head[bank] != queue_tail[bank]
          && queue_cycle[bank][queue_head[bank] % QUEUE_SLOTS] <= cycle - 8) begin
        waiting[bank] = 1'b1;
        ambiguous[bank] = (op_flags(queue_op[bank][queue_head[bank] % QUEUE_SLOTS]) & OP_AMBIGUOUS) != 0;
      end
    end
    if (rotation_phase >= 0) begin
      int bank;
      bank = int'((cycle - rotation_phase) % 4);
      if (bank < 0) bank += 4;
      if (ambiguous[bank]) idle_unknown = 1'b1;
      if (waiting[bank]) idle_waits++;
    end else if (waiting != 0) begin
      if (ambiguous != 0 || idle_history_count >= 64) begin
        idle_unknown = 1'b1;
      end else begin
        idle_history_cycle[idle_history_count] = cycle;
        idle_history_banks[idle_history_count] = waiting;
        idle_history_count++;
      end
    end
  endtask

  function automatic bit op_may_offer();
    int index;
    int flags;
    int returns_seen;
    index = ops_accepted;
    if (index >= op_total || index >= op_limit) return 1'b0;
    flags = op_flags(index);
    returns_seen = (flags & OP_STRICT) ? returns_at_cycle_start : returns_accepted;
    if (returns_seen < op_returns_before(index)) return 1'b0;
    if (flags & OP_ISOLATED) begin
      if (!queues_empty()) return 1'b0;
      if (cycle <= last_operand_any + op_delay(index)) return 1'b0;
    end
    if (cycle <= last_op_accept_cycle + op_delay(index)) return 1'b0;
    if (flags & OP_POSITION) begin
      int bank;
      int position;
      if (rotation_phase < 0) return 1'b0;
      bank = op_group_of(index) % 4;
      position = int'((cycle - bank - rotation_phase) % 4);
      if (position < 0) position += 4;
      if (position != op_position(index)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit return_may_offer();
    int index;
    index = returns_accepted;
    if (index >= return_total || index >= return_limit) return 1'b0;
    if (ops_accepted < return_ops_before(index)) return 1'b0;
    if (cycle <= last_return_accept_cycle + return_delay(index)) return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    bit in_reset_window;
    bit take_return;
    bit take_op;
    logic sampled_op_ready;
    logic sampled_texture_ready;

    cycle++;
    core_asserted_now = 1'b0;
    if (vrf_tb_pkg::failure_seen) fail(vrf_tb_pkg::failure_message);

    // Where the RTL's ring modules are bound, both handshake crossings must be
    // vrf_synchronizer instances.
    if (cycle == 1 && vrf_tb_pkg::ring_checked) begin
      if (!vrf_tb_pkg::request_sync_bound)
        fail("the request reaches the core domain without the vrf_synchronizer u_ring_core.u_request_sync");
      if (!vrf_tb_pkg::acknowledge_sync_bound)
        fail("the acknowledge reaches the ring domain without the vrf_synchronizer u_control_ring.u_acknowledge_sync");
    end
    sampled_op_ready = op_ready;
    sampled_texture_ready = texture_ready;

    // outputs of the cycle that ends at the next rising edge
    in_reset_window = core_reset_phase != 0;
    returns_at_cycle_start = returns_accepted;
    if (core_live && in_reset_window) begin
      if (sampled_op_ready !== 1'b0) fail("op_ready high while the core is in reset");
      if (sampled_texture_ready !== 1'b0) fail("texture_ready high while the core is in reset");
      if (operand_valid !== 1'b0) fail("operand_valid high during a core reset or the cycle after it");
    end else if (core_live && !in_reset_window && !random_inputs) begin
      if (operand_valid === 1'b1) check_operands();
      else if (operand_valid !== 1'b0) fail("operand_valid unknown");
      else note_empty_slot();
      if (buffer_armed && operand_valid !== 1'b1) buffer_empty_cycles++;
      // The operand output register loads only with operand_valid, so the
      // operands hold in every other cycle.
      if (held_known && operand_valid === 1'b0
          && {operand_0, operand_1, operand_2} !== {held_operand[0], held_operand[1], held_operand[2]})
        fail("operands changed in a cycle without operand_valid");
    end
    held_operand[0] = operand_0;
    held_operand[1] = operand_1;
    held_operand[2] = operand_2;
    held_known = core_live && !in_reset_window && !random_inputs;

    // core reset sequence: 1 while rst_n is low, then 3 and 4 for the two
    // synchronizer edges after release
    case (core_reset_phase)
      1: begin
        core_reset_left--;
        if (core_reset_left <= 0) begin
          rst_n = 1'b1;
          core_release_time = $realtime;
          core_reset_phase = 3;
        end
      end
      3: core_reset_phase = 4;
      4: begin
        core_reset_phase = 0;
        core_counting = 1'b1;
        core_reset_done = 1'b1;
        counts_unknown = random_inputs;
      end
      default: ;
    endcase
    if (core_reset_request > 0 && core_reset_phase == 0) begin
      rst_n = 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_reset_phase = 1;
      core_counting = 1'b0;
      core_live = 1'b1;
      core_asserted_now = 1'b1;
      flush_core();
    end
    // ALU results due in this cycle
    if (alu_valid[cycle % 16]) begin
      result_valid = 1'b1;
      result_data = alu_data[cycle % 16];
      alu_valid[cycle % 16] = 1'b0;
    end else if (random_inputs) begin
      result_valid = 1'(next_random());
      result_data = random_row();
    end else begin
      result_valid = 1'b0;
    end

    // inputs of this cycle
    if (random_inputs) begin
      op_valid = 1'(next_random());
      op_group = 4'(next_random());
      op_source_0 = 5'(next_random());
      op_source_1 = 5'(next_random());
      op_source_2 = 5'(next_random());
      op_source_count = 2'(next_random());
      op_destination = 5'(next_random());
      op_mask = next_random();
      texture_valid = 1'(next_random());
      texture_group = 4'(next_random());
      texture_register = 5'(next_random());
      texture_mask = next_random();
      texture_data = random_row();
    end else begin
      bit streams_open;
      streams_open = core_live && !core_asserted_now && (core_reset_phase == 0 || core_reset_offer);

      // returns first, so an op of the same cycle sees them as earlier
      take_return = 1'b0;
      if (streams_open && return_may_offer() && !(jitter && next_random() % 4 == 0)) begin
        int index;
        index = returns_accepted;
        texture_valid = 1'b1;
        texture_group = 4'(return_group_of(index));
        texture_register = 5'(return_register_of(index));
        texture_mask = return_mask_of(index);
        texture_data = texture_memory[index];
        if (sampled_texture_ready === 1'b1) begin
          if (in_reset_window) fail("texture port accepted a return while the core was in reset");
          take_return = 1'b1;
        end else if (core_counting) begin
          texture_stall_count++;
        end
      end else begin
        texture_valid = 1'b0;
      end
      if (take_return) begin
        last_return_group = return_group_of(returns_accepted);
        last_return_register = return_register_of(returns_accepted);
        last_return_cycle = cycle;
        returns_accepted++;
        returns_since_reset++;
        last_return_accept_cycle = cycle;
        progress_cycle = cycle;
      end

      take_op = 1'b0;
      if (streams_open && op_may_offer()) begin
        int index;
        int flags;
        index = ops_accepted;
        flags = op_flags(index);
        if (!(jitter && (flags & (OP_WINDOW | OP_BURST | OP_CONSUMER | OP_NO_STALL | OP_LATENCY)) == 0
              && next_random() % 4 == 0)) begin
          op_valid = 1'b1;
          op_group = 4'(op_group_of(index));
          op_source_0 = 5'(op_source(index, 0));
          op_source_1 = 5'(op_source(index, 1));
          op_source_2 = 5'(op_source(index, 2));
          op_source_count = 2'(op_count(index));
          op_destination = 5'(op_destination_of(index));
          op_mask = op_mask_of(index);
          if (sampled_op_ready === 1'b1) begin
            if (in_reset_window) fail("op port accepted an op while the core was in reset");
            take_op = 1'b1;
          end else begin
            if (core_counting) op_stall_count++;
            if ((flags & OP_NO_STALL) && core_counting)
              fail($sformatf("op %0d waited on op_ready, which an op of a disabled group must never hold", index));
          end
        end else begin
          op_valid = 1'b0;
        end
      end else begin
        op_valid = 1'b0;
      end
      if (take_op) begin
        int index;
        int flags;
        int bank;
        index = ops_accepted;
        flags = op_flags(index);
        bank = op_group_of(index) % 4;
        if (op_touches(index, last_return_group, last_return_register)) begin
          if (last_return_cycle == cycle) same_cycle_readers++;
          else if (last_return_cycle == cycle - 1) next_cycle_readers++;
        end
        ops_accepted++;
        last_op_accept_cycle = cycle;
        progress_cycle = cycle;
        if (flags & OP_DROPPED) begin
          dropped_count++;
        end else begin
          queue_op[bank][queue_tail[bank] % QUEUE_SLOTS] = index;
          queue_cycle[bank][queue_tail[bank] % QUEUE_SLOTS] = cycle;
          queue_tail[bank]++;
          if (!(flags & OP_AMBIGUOUS)) firm_pending++;
          else ambiguous_open++;
        end
      end
    end

    // Once open after a reset, the texture port closes only for a full buffer
    // or while an arrival waits behind drain reads. An arrival can wait only
    // while older returns drain, at most one per cycle, and the first return
    // after a reset has none ahead of it.
    if (sampled_texture_ready === 1'b1 && core_counting) texture_open = 1'b1;
    if (texture_open && core_counting && !in_reset_window && !random_inputs && sampled_texture_ready !== 1'b1
        && returns_since_reset < HELD_RETURNS - 1
        && !(returns_since_reset >= 2 && cycle - last_return_accept_cycle <= returns_since_reset))
      fail($sformatf("texture_ready low with %0d returns accepted since the reset, the last %0d cycles ago",
                     returns_since_reset, cycle - last_return_accept_cycle));

    // full texture buffer: the first long spell of texture_ready low
    if (buffer_armed && core_counting) begin
      if (sampled_texture_ready === 1'b0) begin
        if (buffer_low_run == 0) buffer_run_start = returns_accepted - buffer_arm_count;
        buffer_low_run++;
        buffer_low_cycles++;
        if (buffer_low_run == 8 && buffer_fall_count < 0) begin
          buffer_fall_count = buffer_run_start;
          buffer_fall_empty = buffer_empty_cycles;
          buffer_early_low = buffer_low_cycles - buffer_low_run;
        end
      end else begin
        buffer_low_run = 0;
      end
    end

    if (core_live && !random_inputs && core_reset_phase == 0
        && (firm_pending > 0 || (ops_accepted < op_limit && ops_accepted < op_total))
        && cycle - progress_cycle > STALL_LIMIT)
      fail($sformatf("no progress for %0d cycles: op %0d of %0d accepted, %0d ops awaiting operands, op_ready %b",
                     STALL_LIMIT, ops_accepted, op_total, firm_pending, op_ready));

    if (random_inputs) counts_unknown = 1'b1;
    history_counts[0][cycle % HISTORY_CYCLES] = op_stall_count;
    history_counts[1][cycle % HISTORY_CYCLES] = texture_stall_count;
    history_counts[2][cycle % HISTORY_CYCLES] = dropped_count;
    history_known[0][cycle % HISTORY_CYCLES] = !counts_unknown;
    history_known[1][cycle % HISTORY_CYCLES] = !counts_unknown;
    history_known[2][cycle % HISTORY_CYCLES] = !counts_unknown && ambiguous_open == 0;
  end

  // ring side, once per ring cycle at the falling edge

  always @(negedge ring_clk) begin
    logic [7:0] micro;
    micro = 8'b0;
    if (vrf_tb_pkg::failure_seen) fail(vrf_tb_pkg::failure_message);

    case (ring_reset_phase)
      1: begin
        ring_reset_left--;
        if (ring_reset_left <= 0) begin
          ring_rst_n = 1'b1;
          ring_release_time = $realtime;
          ring_reset_phase = 3;
        end
      end
      3: ring_reset_phase = 4;
      4: begin
        ring_reset_phase = 0;
        ring_reset_done = 1'b1;
        if (ring_start_after_reset) begin
          ring_start_after_reset = 1'b0;
          ring_active = 1'b1;
        end
      end
      default: ;
    endcase
    if (ring_reset_request > 0 && ring_reset_phase == 0) begin
      ring_rst_n = 1'b0;
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
      ring_reset_phase = 1;
      ring_active = 1'b0;
    end

    // Phase 4 is the first ring cycle out of reset, so an access starts there.
    if (ring_active) begin
      if (ring_program_index == 0) capture_noted = 1'b0;
      micro = ring_program[ring_program_index];
      if (micro & MICRO_SAMPLE) begin
        ring_read_bits[ring_sample_count] = ring_out;
        ring_sample_count++;
      end
      ring_program_index++;
      if (ring_program_index >= ring_program_length) begin
        if (capture_noted) check_snapshot_age();
        ring_active = 1'b0;
        ring_done = 1'b1;
      end
    end else if (ring_reset_phase != 0 && ring_reset_random) begin
      micro = 8'(next_random()) & 8'(MICRO_SHIFT | MICRO_CAPTURE | MICRO_UPDATE | MICRO_IN);
    end else if (random_inputs) begin
      micro = 8'(next_random()) & 8'(MICRO_SHIFT | MICRO_CAPTURE | MICRO_UPDATE | MICRO_IN);
    end
    ring_in_shift = micro[0];
    ring_in_capture = micro[1];
    ring_in_update = micro[2];
    ring_in = micro[3];
  end

  // ring programs

  function automatic logic [CHAIN_BITS-1:0] chain_of(logic [31:0] config_word);
    logic [CHAIN_BITS-1:0] chain;
    chain = '0;
    chain[6:0] = config_word[6:0];
    chain[22:7] = config_word[31:16];
    return chain;
  endfunction

  task automatic ring_clear();
    ring_program_length = 0;
    ring_program_index = 0;
    ring_sample_count = 0;
  endtask

  task automatic ring_push(input int micro);
    ring_program[ring_program_length] = 8'(micro);
    ring_program_length++;
  endtask

  // capture if reading, 103 shifts carrying the new chain in and the old one out, update if asked
  task automatic ring_build(input bit read, input bit shift, input bit update, input logic [CHAIN_BITS-1:0] chain);
    ring_clear();
    if (read) ring_push(MICRO_CAPTURE);
    if (shift)
      for (int bit_index = 0; bit_index < CHAIN_BITS; bit_index++)
        ring_push(MICRO_SHIFT | (chain[bit_index] ? MICRO_IN : 0) | (read ? MICRO_SAMPLE : 0));
    if (update) ring_push(MICRO_UPDATE);
  endtask

  task automatic ring_run(input bit wait_done);
    ring_done = 1'b0;
    @(negedge ring_clk);
    ring_active = 1'b1;
    if (wait_done) wait (ring_done);
  endtask

  task automatic ring_settle();
    repeat (LANDING_RING_CYCLES) @(negedge ring_clk);
    repeat (4) @(negedge clk);
  endtask

  // The transfer that follows a ring reset lands within 8 ring cycles after
  // the ring leaves reset, half a ring cycle before ring_reset_done is set.
  task automatic ring_reset_settle();
    repeat (RESET_LANDING_RING_CYCLES) @(negedge ring_clk);
    repeat (4) @(negedge clk);
  endtask

  task automatic ring_check_read(input logic [31:0] expected_config, input int flags, input string where);
    int threshold;
    int enable;
    int op_stall;
    int texture_stall;
    int hazard_stall;
    int texture_slots;
    int dropped_ops;
    threshold = int'(ring_read_bits[6:0]);
    enable = int'(ring_read_bits[22:7]);
    op_stall = int'(ring_read_bits[38:23]);
    texture_stall = int'(ring_read_bits[54:39]);
    hazard_stall = int'(ring_read_bits[70:55]);
    texture_slots = int'(ring_read_bits[86:71]);
    dropped_ops = int'(ring_read_bits[102:87]);
    $display("ring %s: threshold %0d enable %04h op_stall %0d texture_stall %0d hazard_stall %0d texture_slots %0d dropped_ops %0d",
             where, threshold, enable, op_stall, texture_stall, hazard_stall, texture_slots, dropped_ops);
    if (!idle_unknown) $display("ring %s: the bench saw %0d slots left empty with an op waiting", where, idle_waits);
    if (threshold != int'(expected_config[6:0]))
      fail($sformatf("ring %s: threshold %0d, expected %0d", where, threshold, expected_config[6:0]));
    if (enable != int'(expected_config[31:16]))
      fail($sformatf("ring %s: enable %04h, expected %04h", where, enable, expected_config[31:16]));
    if (flags & RING_EXACT_STALLS) begin
      if (op_stall != (op_stall_count > 65535 ? 65535 : op_stall_count))
        fail($sformatf("ring %s: op_stall %0d, bench counted %0d", where, op_stall, op_stall_count));
      if (texture_stall != (texture_stall_count > 65535 ? 65535 : texture_stall_count))
        fail($sformatf("ring %s: texture_stall %0d, bench counted %0d", where, texture_stall, texture_stall_count));
      if (dropped_ops != dropped_count)
        fail($sformatf("ring %s: dropped_ops %0d, bench counted %0d", where, dropped_ops, dropped_count));
      // Every slot left empty with an op waiting counts once, as a hazard
      // stall or as a slot given to returns.
      if (!idle_unknown && hazard_stall + texture_slots != idle_waits)
        fail($sformatf("ring %s: hazard_stall %0d and texture_slots %0d, but %0d slots were left empty with an op waiting",
                       where, hazard_stall, texture_slots, idle_waits));
    end
    if ((flags >> 8 & 3) == EXPECT_ZERO && hazard_stall != 0)
      fail($sformatf("ring %s: hazard_stall %0d, expected none", where, hazard_stall));
    if ((flags >> 8 & 3) == EXPECT_NONZERO && hazard_stall == 0)
      fail($sformatf("ring %s: hazard_stall did not move", where));
    if ((flags & RING_HAZARD_EXACT) == RING_HAZARD_EXACT && hazard_stall != (flags >> 16 & 255))
      fail($sformatf("ring %s: hazard_stall %0d, expected %0d", where, hazard_stall, flags >> 16 & 255));
    if ((flags >> 10 & 3) == EXPECT_ZERO && texture_slots != 0)
      fail($sformatf("ring %s: texture_slots %0d, expected none", where, texture_slots));
    // At one entry at least half of the write slots are free, so a return
    // need not take an issue slot.
    if ((flags >> 10 & 3) == EXPECT_NONZERO && !ONE_ENTRY && texture_slots == 0)
      fail($sformatf("ring %s: texture_slots did not move", where));
  endtask

  // With the core quiet its counters stand still, so every later capture
  // must return the counters of the first. The chain is shifted back to the
  // same contents for a later update.
  task automatic ring_check_steady(input logic [31:0] config_word, input string where);
    logic [CHAIN_BITS-1:0] first;
    first = ring_read_bits;
    for (int read_index = 1; read_index <= STEADY_READS; read_index++) begin
      repeat (STEADY_GAP_RING_CYCLES) @(negedge ring_clk);
      ring_build(1'b1, 1'b1, 1'b0, chain_of(config_word));
      ring_run(1'b1);
      if (ring_read_bits[CHAIN_BITS-1:23] != first[CHAIN_BITS-1:23])
        fail($sformatf("ring %s: capture %0d of a quiet core read counters %h, the first read %h",
                       where, read_index, ring_read_bits[CHAIN_BITS-1:23], first[CHAIN_BITS-1:23]));
    end
  endtask

  // Capture beats update and update beats shift. We load a pattern without
  // update, then raise all three: the read-out must show the registers. Then
  // update and shift together must load the registers and leave the chain.
  task automatic ring_precedence(input logic [31:0] current, input logic [31:0] next_config);
    logic [CHAIN_BITS-1:0] pattern;
    logic [CHAIN_BITS-1:0] next_chain;
    pattern = chain_of({~next_config[31:16], 9'b0, ~next_config[6:0]});
    next_chain = chain_of(next_config);

    ring_build(1'b0, 1'b1, 1'b0, pattern);
    ring_push(MICRO_CAPTURE | MICRO_UPDATE | MICRO_SHIFT | MICRO_IN);
    for (int bit_index = 0; bit_index < CHAIN_BITS; bit_index++)
      ring_push(MICRO_SHIFT | (next_chain[bit_index] ? MICRO_IN : 0) | MICRO_SAMPLE);
    ring_run(1'b1);
    ring_check_read(current, 0, "after capture with update and shift");

    ring_clear();
    ring_push(MICRO_UPDATE | MICRO_SHIFT | MICRO_IN);
    for (int bit_index = 0; bit_index < CHAIN_BITS; bit_index++)
      ring_push(MICRO_SHIFT | MICRO_SAMPLE);
    ring_run(1'b1);
    if (ring_read_bits[22:0] != next_chain[22:0])
      fail("ring: update with shift moved the chain");
    ring_settle();

    ring_build(1'b1, 1'b1, 1'b0, '0);
    ring_run(1'b1);
    ring_check_read(next_config, 0, "after update with shift");
  endtask

  // resets

  task automatic wait_ports_open();
    realtime limit;
    limit = (ring_release_time > core_release_time ? ring_release_time : core_release_time)
          + READY_RING_CYCLES * RING_PERIOD_NS;
    while (!(op_ready === 1'b1 && texture_ready === 1'b1)) begin
      @(negedge clk);
      if ($realtime > limit)
        fail($sformatf("op_ready %b texture_ready %b: ports still closed %0d ring cycles after the later of rst_n and ring_rst_n rose",
                       op_ready, texture_ready, READY_RING_CYCLES));
    end
  endtask

  task automatic core_reset(input int length, input bit offer);
    core_reset_done = 1'b0;
    core_reset_offer = offer;
    core_reset_request = length;
    wait (core_reset_phase == 1 || core_reset_phase == 2);
  endtask

  task automatic ring_reset(input int length, input bit random_micro);
    ring_reset_done = 1'b0;
    ring_reset_random = random_micro;
    ring_reset_request = length;
    wait (ring_reset_phase != 0);
  endtask

  // The access is loaded once the reset has stopped any access in progress,
  // and starts in the first ring cycle after the reset.
  task automatic ring_access_after_reset(input bit write, input logic [31:0] config_word);
    ring_build(1'b1, 1'b1, write, chain_of(config_word));
    ring_expected_config = {ENABLE_RESET, 9'b0, THRESHOLD_RESET};
    ring_pending_check = 1'b1;
    ring_done = 1'b0;
    ring_start_after_reset = 1'b1;
  endtask

  task automatic open_gates(input int next_step);
    op_limit = step_op_gate(next_step);
    return_limit = step_return_gate(next_step);
  endtask

  task automatic wait_gates(input int step);
    longint start;
    op_limit = step_op_gate(step);
    return_limit = step_return_gate(step);
    start = cycle;
    while (ops_accepted < op_limit || returns_accepted < return_limit) begin
      @(negedge clk);
      if (cycle - start > 4 * STALL_LIMIT)
        fail($sformatf("step %0d: streams stuck at op %0d of %0d and return %0d of %0d",
                       step, ops_accepted, op_limit, returns_accepted, return_limit));
    end
  endtask

  task automatic drain(input int extra);
    longint start;
    start = cycle;
    while (firm_pending > 0) begin
      @(negedge clk);
      if (cycle - start > STALL_LIMIT)
        fail($sformatf("drain: %0d ops still wait for their operands", firm_pending));
    end
    repeat (extra) @(negedge clk);
    // ops that may have been dropped and never left were dropped
    for (int bank = 0; bank < 4; bank++) begin
      while (queue_head[bank] != queue_tail[bank]) begin
        note_ambiguous(queue_op[bank][queue_head[bank] % QUEUE_SLOTS], 1'b0);
        queue_head[bank]++;
      end
    end
    for (int group = 0; group < 16; group++) begin
      ambiguous_last[group] = -1;
      ambiguous_changes[group] = 0;
    end
  endtask

  // Both resets from time zero, the ring released at its fifth falling edge.
  // With a read, the core clock stays stopped through four ring resets and
  // reads, but for one edge with rst_n low ahead of each of the last three
  // releases. The core takes no snapshot while its clock is stopped, so every
  // read must find zero counters. The edges walk the core's acknowledge and
  // its synchronizer, which have no reset, through their power-up values, so
  // that at some release the ring's first exchange meets an acknowledge it can
  // take at once, with the core's power-up snapshot or an early copy of the
  // unreset counters standing. Each read starts in the first ring cycle out
  // of reset after read_delay idle cycles, and the core is released after 70
  // cycles of its running clock.
  task automatic power_up_read(input int read_delay, input int round);
    ring_clear();
    repeat (read_delay) ring_push(0);
    ring_push(MICRO_CAPTURE);
    for (int bit_index = 0; bit_index < CHAIN_BITS; bit_index++) ring_push(MICRO_SHIFT | MICRO_SAMPLE);
    ring_done = 1'b0;
    ring_start_after_reset = 1'b1;

    // The ring's registers take the reset two ring edges after the assertion.
    repeat (3) @(negedge ring_clk);
    if (round > 0) begin
      clk_running = 1'b1;
      @(posedge clk);
      clk_running = 1'b0;
      wait (clk === 1'b0);
    end

    wait (ring_done);
    ring_check_read({ENABLE_RESET, 9'b0, THRESHOLD_RESET}, 0,
                    $sformatf("capture at power-up after %0d core clock edges", round));
    if (ring_read_bits[102:23] != 0)
      fail($sformatf("ring capture %0d ring cycles after the ring left reset at power-up, after %0d core clock edges and none since the release, read counters %h, expected zeros",
                     read_delay + 1, round, ring_read_bits[102:23]));
  endtask

  task automatic power_on(input int read_delay = -1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_done = 1'b0;
    ring_reset_left = read_delay < 0 ? 5 : POWER_UP_RING_CYCLES;
    ring_reset_phase = 1;
    ring_running = 1'b1;
    if (read_delay < 0) begin
      clk_running = 1'b1;
      wait (ring_reset_phase == 3);
      repeat (2) @(negedge clk);
    end else begin
      for (int round = 0; round < POWER_UP_ROUNDS; round++) begin
        if (round > 0) ring_reset(POWER_UP_RING_CYCLES, 1'b0);
        power_up_read(read_delay, round);
      end
      clk_running = 1'b1;
      repeat (POWER_UP_CORE_CYCLES) @(negedge clk);
    end
    rst_n = 1'b1;
    core_release_time = $realtime;
    repeat (2) @(negedge clk);
    core_live = 1'b1;
    core_counting = 1'b1;
    wait_ports_open();
  endtask

  // In capture mode the ring registers run on clk, and ring_rst_n reaches
  // them without the synchronizer. We fill the chain with ones, then the
  // chain must clear at the first edge of the reset, and ones must reach
  // ring_out exactly 103 edges after the release.
  task automatic capture_ring_reset();
    int edges;
    clk_running = 1'b0;
    ring_running = 1'b0;
    wait (clk === 1'b0 && ring_clk === 1'b0);
    #(period_ns);
    test_mode = 1'b1;
    #(period_ns);
    ring_in = 1'b1;
    ring_in_shift = 1'b1;
    ring_in_capture = 1'b0;
    ring_in_update = 1'b0;
    clk_running = 1'b1;
    repeat (CHAIN_BITS + 2) @(negedge clk);
    if (ring_out !== 1'b1) fail("capture mode: the ring chain did not shift on clk");
    ring_rst_n = 1'b0;
    @(negedge clk);
    if (ring_out !== 1'b0) fail("capture mode: ring_rst_n did not clear the chain at the next clk edge");
    @(negedge clk);
    ring_rst_n = 1'b1;
    edges = 0;
    while (ring_out !== 1'b1 && edges <= CHAIN_BITS + 4) begin
      @(negedge clk);
      edges++;
    end
    if (edges != CHAIN_BITS)
      fail($sformatf("capture mode: ones reached ring_out %0d clk edges after ring_rst_n rose, expected %0d",
                     edges, CHAIN_BITS));
    ring_in = 1'b0;
    ring_in_shift = 1'b0;
    clk_running = 1'b0;
    wait (clk === 1'b0);
    #(period_ns);
    test_mode = 1'b0;
    #(period_ns);
    clk_running = 1'b1;
    ring_running = 1'b1;
  endtask

  // Ring resets part-way through a ring cycle. Each asserts ring_rst_n at an
  // offset after a rising ring edge, with ring_out high from the enable bits
  // of a capture, and holds it for at least 4 ring cycles. The access after
  // it starts in the first ring cycle out of reset. Every other one opens
  // with a capture after a delay of 0 to 11 ring cycles, shifting out
  // threshold, enable and op_stall, while a chain of ops of one group keeps
  // op_stall rising. The bench offers those ops itself, so the sweep ends its
  // program.
  task automatic add_chain_op(input int group, input int register);
    logic [255:0] record;
    record = '0;
    record[183:176] = 8'(group);
    record[143:136] = 8'(register);
    record[127:96] = 32'hffff_ffff;
    op_memory[op_total] = record;
    op_total++;
  endtask

  // Each op writes the register that the one before it writes, so it waits
  // for that write and the bank's queue stays full.
  task automatic sweep_traffic();
    while (sweep_running) begin
      if (op_total - ops_accepted < 2 && op_total < MAX_OPS) begin
        add_chain_op(sweep_group, sweep_register);
        op_limit = op_total;
      end
      @(negedge clk);
    end
  endtask

  task automatic build_sweep_access(input int read_delay);
    ring_clear();
    if (read_delay >= 0) begin
      repeat (read_delay) ring_push(0);
      ring_push(MICRO_CAPTURE);
      for (int bit_index = 0; bit_index < SWEEP_READ_BITS; bit_index++) ring_push(MICRO_SHIFT | MICRO_SAMPLE);
    end
    ring_push(MICRO_CAPTURE);
    repeat (7) ring_push(MICRO_SHIFT);
  endtask

  task automatic ring_reset_at(input int offset_ps, input int length);
    @(posedge ring_clk);
    if (offset_ps > 0) #(offset_ps * 0.001);
    ring_reset_done = 1'b0;
    ring_reset_random = 1'b0;
    ring_active = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_left = length + 1;
    ring_reset_phase = 1;
  endtask

  task automatic ring_reset_sweep(input int reads, input int others, input int group, input int register);
    longint start;
    sweep_group = group;
    sweep_register = register;
    sweep_running = 1'b1;
    fork
      sweep_traffic();
    join_none

    build_sweep_access(-1);
    ring_run(1'b1);
    for (int index = 0; index < reads + others; index++) begin
      int read_delay;
      if (index < 2 * (reads < others ? reads : others)) read_delay = index % 2 == 0 ? index / 2 : -1;
      else read_delay = reads > others ? index - others : -1;
      build_sweep_access(read_delay);
      ring_done = 1'b0;
      ring_reset_at(SWEEP_OFFSETS_PS[index % 24], read_delay >= 0 ? SWEEP_HOLDS[read_delay % 12] : 4);
      ring_start_after_reset = 1'b1;
      wait (ring_done);
      if (read_delay >= 0) begin
        $display("ring reset sweep %0d: held %0d ring cycles from %0d ps after an edge, capture %0d cycles after the first acting edge, op_stall %0d",
                 index, SWEEP_HOLDS[read_delay % 12], SWEEP_OFFSETS_PS[index % 24], read_delay,
                 ring_read_bits[38:23]);
        if (ring_read_bits[22:0] != {ENABLE_RESET, THRESHOLD_RESET})
          fail($sformatf("ring reset sweep %0d: threshold %0d enable %04h after a ring reset, expected the reset values",
                         index, ring_read_bits[6:0], ring_read_bits[22:7]));
      end
    end
    ring_reset_settle();

    sweep_running = 1'b0;
    op_limit = op_total;
    start = cycle;
    while (ops_accepted < op_total) begin
      @(negedge clk);
      if (cycle - start > STALL_LIMIT) fail("ring reset sweep: the chain's last ops were not taken");
    end
  endtask

  // steps

  task automatic run_step(input int step);
    int action;
    int arg0;
    logic [31:0] arg1;
    logic [31:0] arg2;
    action = step_action(step);
    arg0 = step_arg0(step);
    arg1 = step_arg1(step);
    arg2 = step_arg2(step);
    case (action)
      STEP_DRAIN: drain(arg0);

      STEP_WAIT: repeat (arg0) @(negedge clk);

      STEP_RING: begin
        if (arg0 & RING_PRECEDENCE) begin
          ring_precedence(arg2, arg1);
        end else begin
          if (arg0 & RING_READ) repeat (SNAPSHOT_RING_CYCLES) @(negedge ring_clk);
          ring_build(arg0 & RING_READ ? 1'b1 : 1'b0, arg0 & RING_NO_SHIFT ? 1'b0 : 1'b1,
                     arg0 & RING_UPDATE ? 1'b1 : 1'b0, chain_of(arg1));
          if (arg0 & RING_BACKGROUND) begin
            ring_run(1'b0);
          end else begin
            ring_run(1'b1);
            if (arg0 & RING_RELEASE) open_gates(step + 1);
            if (arg0 & RING_READ) ring_check_read(arg2, arg0, $sformatf("step %0d", step));
            if ((arg0 & RING_READ) && (arg0 & RING_EXACT_STALLS) && !(arg0 & RING_RELEASE))
              ring_check_steady(arg1, $sformatf("step %0d", step));
            if (arg0 & RING_SETTLE) ring_settle();
          end
        end
      end

      STEP_RING_WAIT: begin
        wait (ring_done);
        if (ring_pending_check) begin
          ring_pending_check = 1'b0;
          ring_check_read(ring_expected_config, 0, $sformatf("step %0d, first access after reset", step));
        end
        ring_settle();
      end

      STEP_CORE_RESET: begin
        repeat (int'(arg2)) @(negedge clk);
        core_reset(arg0, arg1[0]);
        if (arg1[0]) open_gates(step + 1);
        wait (core_reset_done);
        wait_ports_open();
      end

      STEP_RING_RESET: begin
        // first access after the reset: read the reset values, then write arg2
        ring_reset(arg0, arg1[1]);
        if (arg1 & RESET_RING_ACCESS) ring_access_after_reset(1'b1, arg2);
        if (arg1[0]) open_gates(step + 1);
        wait (ring_reset_done);
        ring_reset_settle();
      end

      STEP_BOTH_RESET: begin
        // both asserted within one core cycle of each other
        if (arg1 & RESET_RANDOM_INPUTS) random_inputs = 1'b1;
        @(negedge ring_clk);
        ring_reset_random = arg1[1];
        ring_reset_done = 1'b0;
        ring_reset_request = int'(arg2);
        #(RING_PERIOD_NS - period_ns);
        core_reset(arg0, arg1[0]);
        wait (ring_reset_phase != 0);
        if (arg1 & RESET_RING_ACCESS) ring_access_after_reset(1'b0, 32'b0);
        if (arg1[0]) open_gates(step + 1);
        wait (core_reset_phase >= 3);
        random_inputs = 1'b0;
        wait (core_reset_done && ring_reset_done);
        wait_ports_open();
      end

      STEP_TRANSFER_RESET: begin
        // update, then a reset of one domain at the given offset into the transfer
        ring_build(1'b0, 1'b1, 1'b1, chain_of(arg1));
        ring_run(1'b1);
        @(posedge ring_clk);
        repeat (int'(arg2[15:0])) @(posedge ring_clk);
        repeat (int'(arg2[31:16])) @(negedge clk);
        if (arg0 == 1) begin
          core_reset(4, 1'b0);
          wait (core_reset_done);
          wait_ports_open();
        end else begin
          ring_reset(4, 1'b0);
          wait (ring_reset_done);
          ring_reset_settle();
        end
      end

      STEP_CAPTURE_RING_RESET: capture_ring_reset();

      // power_on ran and checked the reads of the power-up
      STEP_POWER_UP_READ: wait (ring_done);

      STEP_RING_RESET_SWEEP: ring_reset_sweep(arg0, int'(arg1), int'(arg2[15:8]), int'(arg2[7:0]));

      STEP_RANDOM_INPUTS: begin
        random_inputs = 1'b1;
        clk_running = 1'b1;
        ring_running = 1'b1;
        repeat (arg0) @(negedge clk);
      end

      STEP_ARM_BUFFER: begin
        buffer_armed = 1'b1;
        buffer_arm_count = returns_accepted;
        buffer_low_run = 0;
        buffer_fall_count = -1;
        buffer_empty_cycles = 0;
        buffer_low_cycles = 0;
        buffer_early_low = -1;
      end

      STEP_CHECK_BUFFER: begin
        buffer_armed = 1'b0;
        if (buffer_fall_count >= 0)
          $display("texture buffer: ready fell after %0d returns, %0d cycles without operands, low %0d cycles before",
                   buffer_fall_count, buffer_fall_empty, buffer_early_low);
        else
          $display("texture buffer: never full, ready low %0d cycles, %0d cycles without operands",
                   buffer_low_cycles, buffer_empty_cycles);
        // Before the buffer fills, only a drain read can hold an arrival back,
        // and each drain needs an issue slot without an op.
        if (buffer_early_low > 2 * buffer_fall_empty)
          fail($sformatf("texture_ready was low %0d cycles before the buffer filled, with %0d free issue slots",
                         buffer_early_low, buffer_fall_empty));
        // At one entry the ops leave at least half of the write slots free, so
        // the returns drain and the buffer need not fill. Every spell of
        // texture_ready low must then be a drain read.
        if (buffer_fall_count >= 0) begin
          if (buffer_fall_count < HELD_RETURNS)
            fail($sformatf("texture_ready fell after %0d returns, before %0d were held", buffer_fall_count, HELD_RETURNS));
          if (buffer_fall_count > HELD_RETURNS + buffer_fall_empty + 1)
            fail($sformatf("texture_ready fell only after %0d returns", buffer_fall_count));
        end else if (ONE_ENTRY) begin
          if (buffer_low_cycles > 2 * buffer_empty_cycles)
            fail($sformatf("texture_ready was low %0d cycles with %0d free issue slots and the buffer never full",
                           buffer_low_cycles, buffer_empty_cycles));
        end else begin
          fail("texture_ready never stayed low with the buffer filling");
        end
        if (texture_ready !== 1'b1) fail("texture_ready did not rise again after the buffer drained");
      end

      STEP_CHECK_BURST: begin
        int gaps;
        gaps = int'(burst_last - burst_first + 1) - burst_ops;
        $display("burst: %0d ops over %0d cycles, %0d empty issue slots, at most %0d in a row in a bank with an op ready",
                 burst_ops, burst_last - burst_first + 1, gaps, burst_run_worst);
        if (burst_ops == 0) fail("burst: no ops seen");
        // At one entry the collector leaves slots empty anyway, so below the
        // threshold the burst must keep the rate of one op every two cycles,
        // and fairness must not leave more than four in a row.
        if (arg0 == EXPECT_ZERO && !ONE_ENTRY && gaps != 0)
          fail($sformatf("burst: %0d issue slots taken below the threshold", gaps));
        if (arg0 == EXPECT_ZERO && ONE_ENTRY && 100.0 * burst_ops / real'(burst_ops + gaps) < ISSUE_RATE_MIN)
          miss_rate($sformatf("burst: %0d ops over %0d cycles below the threshold, under %.1f%%",
                              burst_ops, burst_ops + gaps, ISSUE_RATE_MIN));
        if (arg0 == EXPECT_ZERO && ONE_ENTRY && burst_run_worst > FAIRNESS_RUN_BOUND)
          fail($sformatf("burst: a bank left %0d issue slots in a row empty below the threshold with an op ready, bound %0d",
                         burst_run_worst, FAIRNESS_RUN_BOUND));
        if (arg0 == EXPECT_NONZERO && gaps == 0)
          fail("burst: no issue slot went to returns past the threshold");
        burst_first = -1;
        burst_last = -1;
        burst_ops = 0;
        burst_run_worst = 0;
      end

      default: fail($sformatf("step %0d: unknown action %0d", step, action));
    endcase
  endtask

  task automatic load_program();
    string base;
    base = {"tests/cases/", test_name};
    $readmemh({base, ".steps.hex"}, step_memory);
    $readmemh({base, ".ops.hex"}, op_memory);
    $readmemh({base, ".returns.hex"}, return_memory);
    $readmemh({base, ".texture.hex"}, texture_memory);
    $readmemh({base, ".expect.hex"}, expect_memory);
    step_total = 0;
    while (step_total < MAX_STEPS && step_action(step_total) != STEP_END) step_total++;
    if (step_total >= MAX_STEPS) fail({"no END step in ", base, ".steps.hex"});
    op_total = step_op_gate(step_total);
    return_total = step_return_gate(step_total);
    // a missing or empty case file would otherwise pass as an empty program
    if (op_total == 0) fail({"no ops in ", base, ".ops.hex"});
    $display("program %s: %0d ops, %0d returns, %0d steps, ALU_LATENCY %0d, COLLECTOR_ENTRIES %0d", test_name,
             op_total, return_total, step_total, ALU_LATENCY, COLLECTOR_ENTRIES);
  endtask

  // Worst cases of collector fairness, at the end of the latency run. The
  // bench makes these records itself, since only timing is checked: the ops
  // read registers 0 to 2 and write nothing, and nothing later reads the
  // registers that the returns write. Bank t issues at S - 8, S - 4 and S,
  // and an op of bank t + 1 is refused after each, so its fairness takes
  // S + 4 from bank t's next op, the op under test. Ops of bank t + 3 then
  // leave at S + 7, S + 11, S + 15 and on.
  //
  // Below the threshold no return is held. At one entry the op under test is
  // refused at S + 8, S + 12 and S + 16, its fairness keeps S + 19 free, and
  // it leaves at S + 20. That is four empty slots in a row and 16 cycles
  // after its first slot, the bound of the specification.
  //
  // Past the threshold, returns of bank t follow its third op and count it
  // ahead, so none can drain or take a slot before S. Bank t + 3 also leaves
  // at S + 23 and S + 31. At one entry the op under test is refused at S + 8,
  // S + 12, S + 16, S + 24 and S + 32, gives S + 20 and S + 28 to returns,
  // and leaves at S + 36, the worst case of the specification. With more
  // entries it gives two slots to returns and leaves at S + 12.
  task automatic add_fairness_op(input int group, input int flags, input int delay, input int returns_before);
    logic [255:0] record;
    record = '0;
    record[255:240] = 16'(flags);
    record[239:224] = 16'(delay);
    record[223:208] = 16'(returns_before);
    record[183:176] = 8'(group);
    record[175:168] = 8'd3;
    record[159:152] = 8'd1;
    record[151:144] = 8'd2;
    record[143:136] = 8'(group % 4);
    op_memory[op_total] = record;
    op_total++;
  endtask

  task automatic add_fairness_case(input int target, input bit past_threshold);
    int first_return;
    int behind;

    // bank t at S - 8, S - 4 and S, bank t + 1 refused after each
    add_fairness_op(target, OP_FAIRNESS | OP_ISOLATED | OP_POSITION, 8, 0);
    add_fairness_op((target + 1) % 4, OP_FAIRNESS, 0, 0);
    add_fairness_op(target + 4, OP_FAIRNESS, 0, 0);
    add_fairness_op(target + 8, OP_FAIRNESS, 0, 0);

    // The op under test is accepted 9 cycles after the first op of bank t,
    // past the threshold with the sixth return. The returns after it wait
    // until it has issued.
    if (past_threshold) begin
      first_return = return_total;
      for (int index = 0; index < THRESHOLD_FAIRNESS_RETURNS; index++)
        add_timing_return(target + 4 * (index % 4), 16 + index / 4, op_total);
      add_fairness_op(target + 12, OP_FAIRNESS, 0, first_return + EARLY_RETURNS);
    end else begin
      add_fairness_op(target + 12, OP_FAIRNESS, 5, 0);
    end

    // Bank t + 3 must be accepted 12 to 15 cycles after the first op of bank
    // t to leave first at S + 7. Its first op comes 4 cycles after the op
    // under test.
    behind = (target + 3) % 4;
    add_fairness_op(behind, OP_FAIRNESS, 3, 0);
    for (int index = 1; index < 5; index++) add_fairness_op(behind + 4 * (index % 4), OP_FAIRNESS, 0, 0);
  endtask

  // Banks 1 and 3 in turn are under test. The returns left by one bank must
  // drain before the next bank's turn, one per rotation in its free write
  // slots.
  task automatic run_fairness_cases(input bit past_threshold);
    longint start;
    int worst;
    int aim;
    string name;

    name = past_threshold ? "threshold fairness" : "fairness below the threshold";
    aim = past_threshold ? THRESHOLD_FAIRNESS_SLACK : FAIRNESS_SLACK;
    fairness_ops = 0;
    fairness_late = 0;
    fairness_slack = aim;
    worst = 0;
    for (int target = 1; target < 4; target += 2) begin
      fairness_worst = 0;
      add_fairness_case(target, past_threshold);
      // The first op waits for its rotation position, and the streams may
      // have been idle through ring accesses, so the stall watch starts here.
      op_limit = op_total;
      return_limit = return_total;
      start = cycle;
      progress_cycle = cycle;
      while (ops_accepted < op_limit || returns_accepted < return_limit) begin
        @(negedge clk);
        if (cycle - start > STALL_LIMIT)
          fail($sformatf("%s: streams stuck at op %0d of %0d and return %0d of %0d",
                         name, ops_accepted, op_limit, returns_accepted, return_limit));
      end
      drain(past_threshold ? 4 * THRESHOLD_FAIRNESS_RETURNS + 40 : 40);
      // The phase must build the case it aims at, else it tests nothing.
      if (fairness_worst != aim)
        fail($sformatf("%s: the op under test in bank %0d left %0d cycles after its first slot, the phase aims at %0d",
                       name, target, fairness_worst, aim));
      if (fairness_worst > worst) worst = fairness_worst;
    end
    fairness_worst = worst;
    $display("%s, built: %0d ops, %0d left after their first slot, the latest %0d cycles after",
             name, fairness_ops, fairness_late, fairness_worst);
  endtask

  task automatic run_fairness_worst_cases();
    $display("fairness: %0d ops below the threshold, %0d left after their first slot, the latest %0d cycles after",
             fairness_ops, fairness_late, fairness_worst);
    run_fairness_cases(1'b0);

    ring_build(1'b0, 1'b1, 1'b1, chain_of({ENABLE_RESET, 9'b0, 7'd1}));
    ring_run(1'b1);
    ring_settle();
    run_fairness_cases(1'b1);
  endtask

  // Readers of a return that arrives while held returns drain back to back,
  // at the end of the buffer run. The bench makes these records itself, since
  // only timing is checked. A chain of writes to one register in every bank
  // holds the bank for 16 cycles per op, and the returns come once the last
  // op of the chains is taken, so each has ops ahead of it until its bank's
  // chain ends. All of them are then held, at any collector size, and drain
  // one per cycle once the chains end. A return R and its reader follow at
  // every offset from the chains' last operands to past the last drain, so R
  // meets the drains at every point and in every rotation position.
  task automatic add_timing_return(input int group, input int register, input int ops_before);
    return_memory[return_total] = '0;
    return_memory[return_total][95:80] = 16'(ops_before);
    return_memory[return_total][79:72] = 8'(group);
    return_memory[return_total][71:64] = 8'(register);
    return_memory[return_total][63:32] = 32'hffff_ffff;
    texture_memory[return_total] = random_row();
    return_total++;
  endtask

  task automatic add_reader_op(input int group, input int register, input int returns_before);
    logic [255:0] record;
    record = '0;
    record[255:240] = 16'(OP_STRICT | OP_IDLE_CONSUMER);
    record[223:208] = 16'(returns_before);
    record[183:176] = 8'(group);
    record[175:168] = 8'd3;
    record[167:160] = 8'(register);
    record[159:152] = 8'd1;
    record[151:144] = 8'd2;
    op_memory[op_total] = record;
    op_total++;
  endtask

  task automatic run_drain_sweep();
    longint start;
    int chains_end;
    int lost_earlier;
    string profile;

    profile = "";
    for (int offset = 0; offset < DRAIN_SWEEP_OFFSETS; offset++) begin
      for (int link = 0; link < DRAIN_SWEEP_LINKS; link++)
        for (int bank = 0; bank < 4; bank++) add_chain_op(bank, 3);
      chains_end = op_total;
      for (int index = 0; index < DRAIN_SWEEP_HELD; index++)
        add_timing_return(index % 16, 16 + index / 16, chains_end);
      op_limit = op_total;
      return_limit = return_total;
      start = cycle;
      progress_cycle = cycle;
      while (ops_accepted < op_limit || returns_accepted < return_limit || firm_pending > 0) begin
        @(negedge clk);
        if (cycle - start > STALL_LIMIT)
          fail($sformatf("drain sweep at offset %0d: streams stuck at op %0d of %0d and return %0d of %0d",
                         offset, ops_accepted, op_limit, returns_accepted, return_limit));
      end

      repeat (offset) @(negedge clk);
      lost_earlier = lost_worst;
      lost_worst = -1;
      add_timing_return(DRAIN_SWEEP_GROUP, 31, 0);
      add_reader_op(DRAIN_SWEEP_GROUP, 31, return_total);
      op_limit = op_total;
      return_limit = return_total;
      drain(DRAIN_SWEEP_HELD + 40);

      profile = $sformatf("%s %0d", profile, lost_worst);
      if (lost_worst > LOST_SLOTS_BOUND)
        fail($sformatf("drain sweep: a return that came %0d cycles after the last operands cost its reader %0d issue slots, bound %0d",
                       offset, lost_worst, LOST_SLOTS_BOUND));
      if (lost_earlier > lost_worst) lost_worst = lost_earlier;
    end
    $display("drain sweep: slots lost by the reader at offsets 0 to %0d:%s", DRAIN_SWEEP_OFFSETS - 1, profile);
  endtask

  task automatic run_program();
    // An unwritten step memory reads as zero, which is END.
    for (int step = 0; step < MAX_STEPS; step++) step_memory[step] = '0;
    load_program();

    // A random start still takes one short core reset. The synchronizer asserts only when
    // rst_n falls, and the sequencer's invariants hold from its reset on; the flops without
    // a reset and the whole ring domain keep their random start.
    if (step_action(0) != STEP_RANDOM_INPUTS) begin
      power_on(step_action(0) == STEP_POWER_UP_READ ? step_arg0(0) : -1);
    end else begin
      rst_n = 1'b0;
      clk_running = 1'b1;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
    end

    for (int step = 0; step < step_total; step++) begin
      wait_gates(step);
      run_step(step);
    end

    wait_gates(step_total);
    drain(40);
    if (test_name == "buffer") run_drain_sweep();

    if (window_ops > 0) begin
      real rate;
      rate = 100.0 * window_ops / real'(window_last - window_first + 1);
      $display("workload: %0d ops issued over %0d cycles", window_ops, window_last - window_first + 1);
      // The sign-off figure holds for the planned collector only.
      if (ONE_ENTRY) $display("FIGURE issue_rate_one_entry_pct %.2f", rate);
      else $display("FIGURE issue_rate_pct %.2f", rate);
      $display("FIGURE workload_start_ns %.1f", window_start_time);
      $display("FIGURE workload_end_ns %.1f", window_end_time);
      if (window_ops < 1000) fail("workload window shorter than 1,000 ops");
      if (rate < ISSUE_RATE_MIN) miss_rate($sformatf("issue rate %.2f%% below %.1f%%", rate, ISSUE_RATE_MIN));
    end
    if (latency_ops > 0) begin
      for (int bank = 0; bank < 4; bank++) begin
        int low;
        int high;
        low = 1000;
        high = 0;
        for (int position = 0; position < 4; position++) begin
          if (latency_seen[bank][position] == 0)
            fail($sformatf("latency: bank %0d never saw rotation position %0d", bank, position));
          if (latency_value[bank][position] < low) low = latency_value[bank][position];
          if (latency_value[bank][position] > high) high = latency_value[bank][position];
        end
        $display("latency: bank %0d from %0d to %0d cycles", bank, low, high);
        if (high - low != 3) fail($sformatf("latency: bank %0d spans %0d to %0d, not four positions", bank, low, high));
      end
      $display("FIGURE operand_latency_cycles %0d", latency_worst);
    end
    if (consumers > 0) begin
      $display("texture consumers: %0d, %0d issue slots lost in all", consumers, lost_sum);
      if (ONE_ENTRY) $display("FIGURE issue_slots_lost_one_entry %0d", lost_worst);
      else $display("FIGURE issue_slots_lost_per_return %0d", lost_worst);
      if (lost_worst > LOST_SLOTS_BOUND)
        fail($sformatf("a consumed return cost its bank %0d issue slots, bound %0d", lost_worst, LOST_SLOTS_BOUND));
    end
    if (test_name == "latency") run_fairness_worst_cases();
    else if (fairness_ops > 0)
      $display("fairness: %0d ops with %0d collector entries, %0d left after their first slot, the latest %0d cycles after",
               fairness_ops, COLLECTOR_ENTRIES, fairness_late, fairness_worst);
    if (ops_accepted != op_total || returns_accepted != return_total)
      fail("program did not finish");
    $display("checked %0d operand transfers (%0d lanes), %0d returns, %0d ops dropped",
             operands_checked, lanes_checked, returns_accepted, dropped_count);
    if (same_cycle_readers + next_cycle_readers > 0)
      $display("ops on a return's register accepted with it: %0d, one cycle after it: %0d",
               same_cycle_readers, next_cycle_readers);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Shift: clocks parked, modes set, a whole number of scan cycles, clocks
  // parked again, modes cleared.
  //
  // Random scan_in alone gives 50% toggle only on average, and a flop deep in
  // a chain spends the start of the burst on the power-up state. So each
  // scan_in starts on a random bit and toggles in four of every five cycles,
  // the held cycle of each five drawn at random, for the first two thirds of
  // the burst, and then holds. A chain's flop at position p takes bit k of
  // its stream on cycle k + p, so every flop of a chain up to SHIFT_CYCLES / 3
  // long sees all 2,560 toggles, 53.3% of the 4,800 cycles, whatever state
  // the chains start from.
  task automatic run_shift();
    localparam int GROUP = 5;
    localparam int STREAM_CYCLES = SHIFT_CYCLES - SHIFT_CYCLES / 3;
    localparam int STREAM_TOGGLES = STREAM_CYCLES / GROUP * (GROUP - 1);
    localparam int LONGEST_CHAIN = 1559;
    realtime start;
    int held [16];
    int toggles [16];
    if (SHIFT_CYCLES - STREAM_CYCLES < LONGEST_CHAIN || STREAM_CYCLES % GROUP != 0)
      fail("shift: the held end of the burst is shorter than the longest chain");
    power_on();
    repeat (20) @(negedge clk);
    clk_running = 1'b0;
    ring_running = 1'b0;
    wait (clk === 1'b0 && ring_clk === 1'b0);
    #(SCAN_PERIOD_NS);
    test_mode = 1'b1;
    #(1.0);
    scan_clock_select = 1'b1;
    #(1.0);
    scan_enable = 1'b1;
    #(1.0);

    for (int chain = 0; chain < 16; chain++) begin
      scan_in[chain] = 1'(next_random() >> 7);
      held[chain] = 0;
      toggles[chain] = 0;
    end
    for (int phase = 0; phase < 4; phase++) scan_edges[phase] = 0;
    scan_running = 1'b1;
    start = $realtime;
    // Phase k rises at k ns and falls at k + 2 ns of every cycle. Chain j
    // shifts on the phase of partition j div 4, so its input changes at that
    // clock's falling edge, to the bit of the next edge.
    for (int shift_cycle = 0; shift_cycle <= SHIFT_CYCLES; shift_cycle++) begin
      for (int phase = 0; phase < 4; phase++) begin
        int falling;
        int next_bit;
        falling = (phase + 2) % 4;
        if (shift_cycle < SHIFT_CYCLES) scan_clock[phase] = 1'b1;
        if (scan_clock[falling]) begin
          scan_clock[falling] = 1'b0;
          next_bit = scan_edges[falling];
          for (int chain = 4 * falling; chain < 4 * falling + 4; chain++)
            if (next_bit <= STREAM_CYCLES) begin
              if ((next_bit - 1) % GROUP == 0) held[chain] = int'(next_random() % GROUP);
              if ((next_bit - 1) % GROUP != held[chain]) begin
                scan_in[chain] = ~scan_in[chain];
                toggles[chain]++;
              end
            end
        end
        #(1.0);
      end
    end
    scan_running = 1'b0;
    #(SCAN_PERIOD_NS);

    // whole shift cycles on every phase, and the planned toggles on every chain
    for (int phase = 1; phase < 4; phase++)
      if (scan_edges[phase] != scan_edges[0])
        fail($sformatf("scan protocol: phase %0d had %0d edges, phase 0 had %0d", phase, scan_edges[phase], scan_edges[0]));
    if (scan_edges[0] != SHIFT_CYCLES) fail("scan protocol: shift burst was not whole shift cycles");
    for (int chain = 0; chain < 16; chain++)
      if (toggles[chain] != STREAM_TOGGLES)
        fail($sformatf("shift: scan_in[%0d] toggled %0d times, planned %0d", chain, toggles[chain], STREAM_TOGGLES));

    scan_enable = 1'b0;
    #(1.0);
    scan_clock_select = 1'b0;
    #(1.0);
    test_mode = 1'b0;
    #(1.0);
    $display("shift: %0d cycles of %.1f ns from %.1f ns, each scan_in toggling %0d times in the first %0d",
             SHIFT_CYCLES, SCAN_PERIOD_NS, start, STREAM_TOGGLES, STREAM_CYCLES);
    $display("FIGURE cycles %0d", SHIFT_CYCLES);
  endtask

  initial begin
    int limit_us;
    for (int slot = 0; slot < 16; slot++) begin
      alu_valid[slot] = 1'b0;
      alu_data[slot] = '0;
    end
    for (int group = 0; group < 16; group++) begin
      ambiguous_last[group] = -1;
      ambiguous_changes[group] = 0;
    end
    for (int bank = 0; bank < 4; bank++)
      for (int position = 0; position < 4; position++) begin
        latency_seen[bank][position] = 0;
        latency_value[bank][position] = 0;
      end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if ($value$plusargs("seed=%d", seed)) begin
      jitter = seed != 0;
      random_state = 32'h1234_5678 ^ 32'(seed * 32'h9e37_79b1);
    end
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 200;
    clocks_configured = 1'b1;

    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run longer than %0d us", limit_us));
      end
    join_none

    if (test_name == "shift") run_shift();
    else run_program();

    if (vrf_tb_pkg::failure_seen) fail(vrf_tb_pkg::failure_message);
    if (!failed && rate_miss != "") $display("%s", rate_miss);
    else if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule

// Each vrf_synchronizer is two flops without reset, so data_out shows data_in
// two edges later. The two handshake instances publish their output.
module vrf_tb_synchronizer_check (
  input logic clk,
  input logic data_in,
  input logic data_out
);

  int role = 0;
  int edges = 0;
  logic [1:0] history;

  task automatic publish();
    if (role == 1) vrf_tb_pkg::request_sync_out = data_out;
    if (role == 2) vrf_tb_pkg::acknowledge_sync_out = data_out;
  endtask

  initial begin
    if ($sformatf("%m") == "vrf_tb.dut.u_ring_core.u_request_sync.u_check") begin
      role = 1;
      vrf_tb_pkg::request_sync_bound = 1'b1;
    end
    if ($sformatf("%m") == "vrf_tb.dut.u_control_ring.u_acknowledge_sync.u_check") begin
      role = 2;
      vrf_tb_pkg::acknowledge_sync_bound = 1'b1;
    end
    publish();
  end

  always @(data_out) publish();

  always @(posedge clk) begin
    publish();
    if (edges >= 2 && data_out !== history[1])
      vrf_tb_pkg::note_failure($sformatf("%m: data_out %b at %0t, but data_in was %b two edges before (vrf_synchronizer must be two flops without reset)",
                                         data_out, $realtime, history[1]));
    history = {history[0], data_in};
    if (edges < 2) edges++;
  end

endmodule

// The transfer register loads while exchange is high, so exchange may change
// only at a ring_clk edge, and the ring exchanges only when its request equals
// the acknowledge synchronizer's output. Every value that the threshold and
// enable registers hold is noted for the core's copy.
module vrf_tb_ring_check (
  input logic        ring_clk,
  input logic        exchange,
  input logic        request,
  input logic [6:0]  threshold,
  input logic [15:0] enable
);

  realtime edge_time = -1.0;
  bit bound = 1'b0;

  initial begin
    bound = $sformatf("%m") == "vrf_tb.dut.u_control_ring.u_check";
    if (bound) vrf_tb_pkg::ring_checked = 1'b1;
    vrf_tb_pkg::config_held[{16'hffff, vrf_pkg::THRESHOLD_RESET}] = 1'b1;
    #(0.001);
    vrf_tb_pkg::config_held[{enable, threshold}] = 1'b1;
  end

  always @(threshold or enable) vrf_tb_pkg::config_held[{enable, threshold}] = 1'b1;

  always @(posedge ring_clk) begin
    edge_time = $realtime;
    if (bound && exchange === 1'b1) begin
      vrf_tb_pkg::transfer_loaded = 1'b1;
      if (vrf_tb_pkg::acknowledge_sync_bound && request !== vrf_tb_pkg::acknowledge_sync_out)
        vrf_tb_pkg::note_failure($sformatf("control ring exchanged at %0t with request %b and acknowledge %b from u_acknowledge_sync (the handshake must read the synchronizer's data_out)",
                                           $realtime, request, vrf_tb_pkg::acknowledge_sync_out));
    end
  end

  always @(exchange) begin
    if (bound && $realtime > 0 && !vrf_tb_pkg::test_mode && $realtime != vrf_tb_pkg::mode_time && $realtime != edge_time)
      vrf_tb_pkg::note_failure($sformatf("control ring exchange changed to %b at %0t, between ring_clk edges (the transfer register's load may change only at a ring_clk edge, also when ring_rst_n falls)",
                                         exchange, $realtime));
  end

endmodule

// The acknowledge follows the request synchronizer's output, and the core's
// copy of threshold and enable only ever takes a configuration that the ring's
// registers held as a whole.
module vrf_tb_core_check (
  input logic        clk,
  input logic        acknowledge,
  input logic [6:0]  threshold,
  input logic [15:0] enable
);

  logic expected = 1'b0;
  bit armed = 1'b0;
  bit bound = 1'b0;

  initial bound = $sformatf("%m") == "vrf_tb.dut.u_ring_core.u_check";

  always @(posedge clk) begin
    if (bound && armed && vrf_tb_pkg::request_sync_bound && acknowledge !== expected)
      vrf_tb_pkg::note_failure($sformatf("core acknowledge %b at %0t, but u_request_sync's data_out was %b (the handshake must read the synchronizer's data_out)",
                                         acknowledge, $realtime, expected));
    expected = vrf_tb_pkg::request_sync_out;
    armed = 1'b1;
  end

  always @(threshold or enable) begin
    if (bound && $realtime > 0 && vrf_tb_pkg::transfer_loaded && !vrf_tb_pkg::config_held.exists({enable, threshold}))
      vrf_tb_pkg::note_failure($sformatf("the core's copy took threshold %0d and enable %04h at %0t, which the ring's registers never held together",
                                         threshold, enable, $realtime));
  end

endmodule
