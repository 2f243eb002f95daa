// Rankweil-IME testbench

`timescale 1ns / 1ps

module ime_tb;

  localparam int COMMAND_DEPTH = 8192;
  localparam int REFERENCE_DEPTH = 16384;
  localparam int CURRENT_DEPTH = 8192;
  localparam int RESULT_DEPTH = 2048;
  localparam int PLAN_DEPTH = 128;
  localparam int MAX_PERIODS = 6;
  localparam int MAX_HOLDS = 32;
  localparam int HOLD_BASE = 64;
  localparam logic [31:0] PLAN_MAGIC = 32'h494d4531;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_CYCLES = 300;

  // The first read of a superblock is the zero vector of block 0 at window rows 32 to 47, so
  // the first 32 rows of a period's first stripe arrive while the search waits for them.
  // The refill must then take a word a cycle.
  localparam int UNREAD_WORDS = 128;

  // Clock
  realtime period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Block ports
  logic ref_valid = 1'b0;
  logic ref_first = 1'b0;
  logic [127:0] ref_data = '0;
  logic ref_ready;
  logic cur_valid = 1'b0;
  logic cur_first = 1'b0;
  logic [127:0] cur_data = '0;
  logic cur_ready;
  logic cmd_valid = 1'b0;
  logic [63:0] cmd_data = '0;
  logic cmd_ready;
  logic result_valid;
  logic [63:0] result_data;
  logic result_ready = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_out;

  ime_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_valid(ref_valid),
    .ref_first(ref_first),
    .ref_data(ref_data),
    .ref_ready(ref_ready),
    .cur_valid(cur_valid),
    .cur_first(cur_first),
    .cur_data(cur_data),
    .cur_ready(cur_ready),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Case files
  logic [63:0] commands [COMMAND_DEPTH];
  logic [128:0] references [REFERENCE_DEPTH];
  logic [128:0] currents [CURRENT_DEPTH];
  logic [63:0] expected [RESULT_DEPTH];
  logic [31:0] plan [PLAN_DEPTH];

  // Plan fields
  int unsigned periods;
  int unsigned reference_rate;
  int unsigned current_rate;
  int unsigned command_rate;
  int unsigned result_rate;
  int unsigned random_state;
  bit print_figure;
  int unsigned watchdog_cycles;
  int unsigned cycle_limit;
  int unsigned release_delay;
  int unsigned command_end [MAX_PERIODS];
  int unsigned reference_end [MAX_PERIODS];
  int unsigned current_end [MAX_PERIODS];
  int unsigned result_end [MAX_PERIODS];
  int unsigned trigger_kind [MAX_PERIODS];
  int unsigned trigger_value [MAX_PERIODS];
  int unsigned trigger_results [MAX_PERIODS];
  int unsigned free_end [MAX_PERIODS];
  int unsigned holds;
  int unsigned hold_word [MAX_HOLDS];
  int unsigned hold_results [MAX_HOLDS];

  // Run state
  string test_name;
  int unsigned period;
  int unsigned command_index;
  int unsigned reference_index;
  int unsigned current_index;
  int unsigned result_index;
  int unsigned period_results;
  int unsigned hold_index;
  longint unsigned cycle;
  longint unsigned quiet_cycles;
  longint unsigned reset_end_cycle;
  longint unsigned last_result_cycle;
  bit reset_pending;
  bit in_reset;
  int unsigned reset_edges;
  int unsigned release_edges;
  bit releasing;
  bit force_valid;
  bit reference_taken;
  bit current_taken;
  bit command_taken;
  bit holding_result;
  logic [63:0] held_result;
  bit done;
  int unsigned drain;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int unsigned rate);
    return (next_random() & 32'hff) < rate;
  endfunction

  function automatic logic [31:0] pieces(logic [128:0] word);
    logic [31:0] total;
    total = 32'(word[128]);
    for (int piece = 0; piece < 4; piece++) begin
      total = total + word[32 * piece +: 32];
    end
    return total;
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("sb (%0d,%0d) block %0d vector (%0d,%0d) sad %0d steps %0d",
                     word[55:48], word[63:56], word[43:40], $signed(word[27:16]), $signed(word[39:28]),
                     word[15:0], word[47:44]);
  endfunction

  task automatic fail(string text);
    $display("BENCH FAIL: %s (test %s, period %0d, cycle %0d)", text, test_name, period, cycle);
    $fatal(1, "bench stopped");
  endtask

  // Load the case
  task automatic load_case();
    logic [31:0] sum;
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    folder = {"tests/cases/", test_name, "/"};
    for (int index = 0; index < PLAN_DEPTH; index++) begin
      plan[index] = '0;
    end
    $readmemh({folder, "plan.hex"}, plan);
    if (plan[0] != PLAN_MAGIC) begin
      fail({"cannot read ", folder, "plan.hex"});
    end
    $readmemh({folder, "commands.hex"}, commands);
    $readmemh({folder, "references.hex"}, references);
    $readmemh({folder, "currents.hex"}, currents);
    $readmemh({folder, "results.hex"}, expected);

    // Read the plan
    periods = plan[1];
    reference_rate = plan[2];
    current_rate = plan[3];
    command_rate = plan[4];
    result_rate = plan[5];
    random_state = plan[6];
    print_figure = plan[7][0];
    watchdog_cycles = plan[8];
    cycle_limit = plan[9];

    // Bypass the reset synchronizer in test mode
    test_mode = plan[14][0];
    release_delay = test_mode ? 0 : 2;
    if (periods == 0 || periods > MAX_PERIODS) begin
      fail("bad period count in the plan");
    end
    for (int index = 0; index < periods; index++) begin
      command_end[index] = plan[16 + 8 * index];
      reference_end[index] = plan[17 + 8 * index];
      current_end[index] = plan[18 + 8 * index];
      result_end[index] = plan[19 + 8 * index];
      trigger_kind[index] = plan[20 + 8 * index];
      trigger_value[index] = plan[21 + 8 * index];
      trigger_results[index] = plan[22 + 8 * index];
    end
    holds = plan[15];
    if (holds > MAX_HOLDS) begin
      fail("bad hold count in the plan");
    end
    for (int index = 0; index < holds; index++) begin
      hold_word[index] = plan[HOLD_BASE + 2 * index];
      hold_results[index] = plan[HOLD_BASE + 2 * index + 1];
    end
    if (command_end[periods - 1] > COMMAND_DEPTH || reference_end[periods - 1] > REFERENCE_DEPTH ||
        current_end[periods - 1] > CURRENT_DEPTH || result_end[periods - 1] > RESULT_DEPTH) begin
      fail("case larger than the bench memories");
    end

    // Compare checksums
    sum = '0;
    for (int index = 0; index < command_end[periods - 1]; index++) begin
      sum = sum + pieces({65'b0, commands[index]});
    end
    if (sum != plan[10]) fail("commands.hex does not match the plan");
    sum = '0;
    for (int index = 0; index < reference_end[periods - 1]; index++) begin
      sum = sum + pieces(references[index]);
    end
    if (sum != plan[11]) fail("references.hex does not match the plan");
    sum = '0;
    for (int index = 0; index < current_end[periods - 1]; index++) begin
      sum = sum + pieces(currents[index]);
    end
    if (sum != plan[12]) fail("currents.hex does not match the plan");
    sum = '0;
    for (int index = 0; index < result_end[periods - 1]; index++) begin
      sum = sum + pieces({65'b0, expected[index]});
    end
    if (sum != plan[13]) fail("results.hex does not match the plan");

    // Find the words that each period's first stripe sends before its row 32
    for (int index = 0; index < periods; index++) begin
      free_end[index] = index == 0 ? 0 : reference_end[index - 1];
      while (free_end[index] < reference_end[index] && !references[free_end[index]][128]) begin
        free_end[index]++;
      end
      free_end[index] = free_end[index] + UNREAD_WORDS;
    end
    $display("bench: test %s, %0d periods, %0d results expected, clock period %0.3f ns",
             test_name, periods, result_end[periods - 1], period_ns);
  endtask

  // Check a result word
  task automatic check_result();
    if (result_index >= result_end[period]) begin
      fail($sformatf("unexpected result %s", describe(result_data)));
    end
    if (result_data !== expected[result_index]) begin
      $display("BENCH FAIL: result %0d of period %0d differs", result_index, period);
      $display("  expected %s", describe(expected[result_index]));
      $display("  got      %s", describe(result_data));
      fail("result mismatch");
    end
    result_index++;
    period_results++;
    last_result_cycle = cycle;
    if (result_index == result_end[period] || expected[result_index][63:48] != result_data[63:48]) begin
      $display("bench: cycle %0d, superblock (%0d,%0d) done, %0d results", cycle, result_data[55:48],
               result_data[63:56], result_index);
    end
  endtask

  // Sample the ports at the rising edge
  task automatic sample();
    int unsigned position;
    if (in_reset || (releasing && release_edges < release_delay)) begin
      if (ref_ready !== 1'b0 || cur_ready !== 1'b0 || cmd_ready !== 1'b0) begin
        fail("an input ready is high while the block is in reset");
      end

      // Allow the output register the first edge of reset to clear
      if ((reset_edges > 0 || releasing) && result_valid !== 1'b0) begin
        fail("result_valid is high while the block is in reset");
      end
      holding_result = 1'b0;
      if (releasing) begin
        release_edges++;
      end
      if (in_reset) begin
        reset_edges++;
      end
      return;
    end
    if ($isunknown({ref_ready, cur_ready, cmd_ready, result_valid})) begin
      fail("a handshake output is unknown");
    end
    if (releasing) begin
      if (!(ref_ready && cur_ready && cmd_ready)) begin
        fail("an input ready is low in the first cycle after reset");
      end
      releasing = 1'b0;
      force_valid = 1'b0;
      reset_end_cycle = cycle - 1;
      $display("bench: cycle %0d, reset released, period %0d", cycle, period);
    end

    // Check that the refill moves on while the search cannot read
    if (ref_valid && !ref_ready && reference_index < free_end[period]) begin
      fail($sformatf("reference word %0d refused before row 32 of the first stripe was written",
                     reference_index - (period == 0 ? 0 : reference_end[period - 1])));
    end

    // Retire stream words
    if (ref_valid && ref_ready) begin
      position = reference_index - (period == 0 ? 0 : reference_end[period - 1]);
      if (trigger_kind[period] == 1 && position == trigger_value[period]) begin
        reset_pending = 1'b1;
      end
      reference_index++;
      reference_taken = 1'b1;
      quiet_cycles = 0;
    end
    if (cur_valid && cur_ready) begin
      current_index++;
      current_taken = 1'b1;
      quiet_cycles = 0;
    end
    if (cmd_valid && cmd_ready) begin
      position = command_index - (period == 0 ? 0 : command_end[period - 1]);
      if (trigger_kind[period] == 2 && position == trigger_value[period]) begin
        reset_pending = 1'b1;
      end
      command_index++;
      command_taken = 1'b1;
      quiet_cycles = 0;
    end

    // Check results and their hold
    if (holding_result && (!result_valid || result_data !== held_result)) begin
      fail("result withdrawn or changed before it was taken");
    end
    holding_result = result_valid && !result_ready;
    held_result = result_data;
    if (result_valid && result_ready) begin
      if ($isunknown(result_data)) begin
        fail("result word is unknown");
      end
      check_result();
      quiet_cycles = 0;
    end
  endtask

  // Drive the ports after the falling edge
  task automatic drive();
    bit reference_offer;
    bit current_offer;
    bit command_offer;

    // Start a reset of the block alone
    if (reset_pending) begin
      reset_pending = 1'b0;
      if (period + 1 >= periods) begin
        fail("reset trigger in the last period");
      end
      $display("bench: cycle %0d, reset in period %0d after %0d of %0d results", cycle, period,
               period_results, result_end[period] - (period == 0 ? 0 : result_end[period - 1]));
      command_index = command_end[period];
      reference_index = reference_end[period];
      current_index = current_end[period];
      result_index = result_end[period];
      period++;
      period_results = 0;
      rst_n = 1'b0;
      in_reset = 1'b1;
      reset_edges = 0;
      force_valid = 1'b1;
      holding_result = 1'b0;
    end else if (in_reset && reset_edges >= RESET_CYCLES) begin
      rst_n = 1'b1;
      in_reset = 1'b0;
      releasing = 1'b1;
      release_edges = 0;
    end

    // Offer stream words, holding any that was not taken
    reference_offer = reference_index < reference_end[period];
    current_offer = current_index < current_end[period];
    while (hold_index < holds && hold_word[hold_index] < current_index) begin
      hold_index++;
    end
    if (hold_index < holds && hold_word[hold_index] == current_index && result_index < hold_results[hold_index]) begin
      current_offer = 1'b0;
    end
    command_offer = command_index < command_end[period];
    if (trigger_kind[period] == 2 && period_results < trigger_results[period] &&
        command_index - (period == 0 ? 0 : command_end[period - 1]) == trigger_value[period]) begin
      command_offer = 1'b0;
    end
    if (!ref_valid || reference_taken || force_valid) begin
      ref_valid = reference_offer && (force_valid || chance(reference_rate));
    end
    ref_first = reference_offer ? references[reference_index][128] : 1'b0;
    ref_data = reference_offer ? references[reference_index][127:0] : '0;
    if (!cur_valid || current_taken || force_valid) begin
      cur_valid = current_offer && (force_valid || chance(current_rate));
    end
    cur_first = current_offer ? currents[current_index][128] : 1'b0;
    cur_data = current_offer ? currents[current_index][127:0] : '0;
    if (!cmd_valid || command_taken || force_valid) begin
      cmd_valid = command_offer && (force_valid || chance(command_rate));
    end
    cmd_data = command_offer ? commands[command_index] : '0;
    reference_taken = 1'b0;
    current_taken = 1'b0;
    command_taken = 1'b0;
    result_ready = chance(result_rate);

    // Check that readies fall with rst_n
    if (!rst_n) begin
      #(period_ns / 4.0);
      if (ref_ready !== 1'b0 || cur_ready !== 1'b0 || cmd_ready !== 1'b0) begin
        fail("an input ready is high after rst_n fell");
      end
    end
  endtask

  // Run the case
  initial begin
    period = 0;
    command_index = 0;
    reference_index = 0;
    current_index = 0;
    result_index = 0;
    period_results = 0;
    hold_index = 0;
    cycle = 0;
    quiet_cycles = 0;
    reset_end_cycle = 0;
    last_result_cycle = 0;
    reset_pending = 1'b0;
    in_reset = 1'b1;
    reset_edges = 0;
    release_edges = 0;
    releasing = 1'b0;
    force_valid = 1'b1;
    reference_taken = 1'b0;
    current_taken = 1'b0;
    command_taken = 1'b0;
    holding_result = 1'b0;
    held_result = '0;
    done = 1'b0;
    drain = 0;
    load_case();

    // Assert reset before the first edge
    #(period_ns / 4.0);
    rst_n = 1'b0;
    forever begin
      @(posedge clk);
      cycle++;
      quiet_cycles++;
      sample();

      // Watch for a hang
      if (quiet_cycles > watchdog_cycles && !in_reset) begin
        fail($sformatf("watchdog, no transfer for %0d cycles with %0d of %0d results", quiet_cycles,
                       result_index, result_end[periods - 1]));
      end
      if (cycle > cycle_limit) begin
        fail("cycle limit reached");
      end

      // Finish after the last result and the last stream word
      if (period == periods - 1 && result_index == result_end[period] && !in_reset && !releasing) begin
        if (done && result_valid) begin
          fail($sformatf("result after the last expected one: %s", describe(result_data)));
        end
        if (!done) begin
          done = 1'b1;
          if (print_figure) begin
            $display("FIGURE cycles_per_block %0.2f",
                     real'(last_result_cycle - reset_end_cycle) / real'(period_results));
          end
          $display("bench: cycle %0d, all %0d results checked", cycle, result_index);
        end
        if (command_index == command_end[period] && reference_index == reference_end[period] &&
            current_index == current_end[period]) begin
          drain++;
        end
        if (drain > DRAIN_CYCLES) begin
          $display("bench: all stream words taken, no further result in %0d cycles", DRAIN_CYCLES);
          $display("bench: %0d cycles", cycle);
          $display("BENCH PASS");
          $finish;
        end
      end
      @(negedge clk);
      drive();
    end
  end

endmodule
