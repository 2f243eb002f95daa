// Rankweil-IME testbench

`timescale 1ns / 1ps

module ime_tb;

  localparam int COMMAND_DEPTH = 8192;
  localparam int REFERENCE_DEPTH = 16384;
  localparam int CURRENT_DEPTH = 8192;
  localparam int RESULT_DEPTH = 2048;
  localparam int PLAN_DEPTH = 256;
  localparam logic [31:0] PLAN_MAGIC = 32'h494d4532;
  localparam int PERIOD_BASE = 32;
  localparam int PERIOD_FIELDS = 16;
  localparam int HOLD_BASE = 128;
  localparam int HOLD_FIELDS = 6;
  localparam int MAX_PERIODS = 6;
  localparam int MAX_HOLDS = 16;
  localparam int DRAIN_CYCLES = 300;
  localparam logic [31:0] UNTIL_RESET = 32'hffffffff;

  localparam int TRIGGER_REFERENCE_WORD = 1;
  localparam int TRIGGER_COMMAND_WORD = 2;

  localparam int COMMAND_STREAM = 0;
  localparam int REFERENCE_STREAM = 1;
  localparam int CURRENT_STREAM = 2;

  localparam int RUNNING = 0;
  localparam int ASSERTING = 1;
  localparam int RELEASING = 2;

  // The first read of a superblock is the zero vector of block 0 at window rows 32 to 47, so
  // the first 32 rows of the first stripe after a reset arrive while the search waits for them.
  // While the streams align, the reference port holds at most its row-start word. From word
  // 16 on the refill must take a word a cycle.
  localparam int ALIGNED_WORDS = 16;
  localparam int UNREAD_WORDS = 128;

  // Clock
  // The clock process notes the time of each rising edge before it raises the clock, so that
  // an output that changes in reaction to that edge finds the time already set.
  realtime period_ns = 1.0;
  realtime edge_time = 0.0;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk) begin
        edge_time = $realtime;
      end
      clk = ~clk;
    end
  end

  // Block ports
  logic ref_valid = 1'b0;
  logic ref_first = 1'b0;
  logic ref_row_start = 1'b0;
  logic [1:0] ref_row_tag = 2'd0;
  logic [127:0] ref_data = '0;
  logic ref_ready;
  logic cur_valid = 1'b0;
  logic cur_first = 1'b0;
  logic cur_row_start = 1'b0;
  logic [1:0] cur_row_tag = 2'd0;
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
    .ref_row_start(ref_row_start),
    .ref_row_tag(ref_row_tag),
    .ref_data(ref_data),
    .ref_ready(ref_ready),
    .cur_valid(cur_valid),
    .cur_first(cur_first),
    .cur_row_start(cur_row_start),
    .cur_row_tag(cur_row_tag),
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
  logic [131:0] references [REFERENCE_DEPTH];
  logic [131:0] currents [CURRENT_DEPTH];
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
  int unsigned command_length;
  int unsigned reference_length;
  int unsigned current_length;
  int unsigned sync_edges;
  int unsigned result_end [MAX_PERIODS];
  int unsigned trigger_kind [MAX_PERIODS];
  int unsigned trigger_value [MAX_PERIODS];
  int unsigned fall_time [MAX_PERIODS];
  int unsigned rise_time [MAX_PERIODS];
  int unsigned low_edges [MAX_PERIODS];
  int unsigned aligned_command [MAX_PERIODS];
  int unsigned aligned_reference [MAX_PERIODS];
  int unsigned aligned_current [MAX_PERIODS];
  int unsigned aligned_tag [MAX_PERIODS];
  int unsigned dropped_rows [MAX_PERIODS];
  int unsigned holds;
  int unsigned hold_stream [MAX_HOLDS];
  int unsigned hold_word [MAX_HOLDS];
  int unsigned hold_period [MAX_HOLDS];
  logic [31:0] hold_results [MAX_HOLDS];
  int unsigned hold_delay [MAX_HOLDS];
  int unsigned hold_mark [MAX_HOLDS];
  longint unsigned hold_met [MAX_HOLDS];
  bit hold_released [MAX_HOLDS];

  // Run state
  string test_name;
  int unsigned period;
  int unsigned command_index;
  int unsigned reference_index;
  int unsigned current_index;
  int unsigned result_index;
  int unsigned period_results;
  longint unsigned cycle;
  longint unsigned quiet_cycles;
  longint unsigned reset_end_cycle;
  longint unsigned last_result_cycle;
  int unsigned phase;
  bit power_on;
  int unsigned edges_low;
  int unsigned edges_high;
  int unsigned lost_words [3];
  bit force_valid;
  bit reference_taken;
  bit current_taken;
  bit command_taken;
  bit holding_result;
  logic [63:0] held_result;
  bit watch_outputs;
  realtime reset_change_time;
  bit done;
  int unsigned drain;
  bit first_words [3];
  int unsigned first_indices [3];
  longint unsigned first_deadline;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int unsigned rate);
    return (next_random() & 32'hff) < rate;
  endfunction

  function automatic logic [31:0] pieces(logic [131:0] word);
    logic [31:0] total;
    total = 32'(word[131:128]);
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

  function automatic string stream_name(int unsigned stream);
    return stream == COMMAND_STREAM ? "command" : (stream == REFERENCE_STREAM ? "reference" : "current");
  endfunction

  function automatic logic [83:0] outputs();
    return {ref_ready, cur_ready, cmd_ready, result_valid, result_data, scan_out};
  endfunction

  task automatic fail(string text);
    $display("BENCH FAIL: %s (test %s, period %0d, cycle %0d)", text, test_name, period, cycle);
    $fatal(1, "bench stopped");
  endtask

  // Load the case
  task automatic load_case();
    logic [31:0] sum;
    string folder;
    int unsigned base;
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
    holds = plan[15];
    command_length = plan[16];
    reference_length = plan[17];
    current_length = plan[18];

    // Bypass the reset synchronizer in test mode
    test_mode = plan[14][0];
    sync_edges = test_mode ? 0 : 2;
    if (periods == 0 || periods > MAX_PERIODS) begin
      fail("bad period count in the plan");
    end
    for (int index = 0; index < periods; index++) begin
      base = PERIOD_BASE + PERIOD_FIELDS * index;
      result_end[index] = plan[base];
      trigger_kind[index] = plan[base + 1];
      trigger_value[index] = plan[base + 2];
      fall_time[index] = plan[base + 3];
      rise_time[index] = plan[base + 4];
      low_edges[index] = plan[base + 5];
      aligned_command[index] = plan[base + 9];
      aligned_reference[index] = plan[base + 10];
      aligned_current[index] = plan[base + 11];
      aligned_tag[index] = plan[base + 12];
      dropped_rows[index] = plan[base + 13];
      if (low_edges[index] < 3 || fall_time[index] == 0 || fall_time[index] > 255 || rise_time[index] == 0 ||
          rise_time[index] > 255 || (index == 0 && fall_time[index] >= 128)) begin
        fail("bad reset timing in the plan");
      end
    end
    if (holds > MAX_HOLDS) begin
      fail("bad hold count in the plan");
    end
    for (int index = 0; index < holds; index++) begin
      base = HOLD_BASE + HOLD_FIELDS * index;
      hold_stream[index] = plan[base];
      hold_word[index] = plan[base + 1];
      hold_period[index] = plan[base + 2];
      hold_results[index] = plan[base + 3];
      hold_delay[index] = plan[base + 4];
      hold_mark[index] = plan[base + 5];
      hold_met[index] = 0;
      hold_released[index] = 1'b0;
    end
    if (command_length > COMMAND_DEPTH || reference_length > REFERENCE_DEPTH ||
        current_length > CURRENT_DEPTH || result_end[periods - 1] > RESULT_DEPTH) begin
      fail("case larger than the bench memories");
    end

    // Compare checksums
    sum = '0;
    for (int index = 0; index < command_length; index++) begin
      sum = sum + pieces({68'b0, commands[index]});
    end
    if (sum != plan[10]) fail("commands.hex does not match the plan");
    sum = '0;
    for (int index = 0; index < reference_length; index++) begin
      sum = sum + pieces(references[index]);
    end
    if (sum != plan[11]) fail("references.hex does not match the plan");
    sum = '0;
    for (int index = 0; index < current_length; index++) begin
      sum = sum + pieces(currents[index]);
    end
    if (sum != plan[12]) fail("currents.hex does not match the plan");
    sum = '0;
    for (int index = 0; index < result_end[periods - 1]; index++) begin
      sum = sum + pieces({68'b0, expected[index]});
    end
    if (sum != plan[13]) fail("results.hex does not match the plan");
    $display("bench: test %s, %0d periods, %0d results expected, clock period %0.3f ns",
             test_name, periods, result_end[periods - 1], period_ns);
  endtask

  // Check that outputs change only at a rising edge
  // In test mode rst_n reaches the readies directly, so they may also change with rst_n.
  always @(ref_ready, cur_ready, cmd_ready, result_valid, result_data, scan_out) begin
    if (watch_outputs && $realtime != edge_time && !(test_mode && $realtime == reset_change_time)) begin
      fail($sformatf("an output changed %0.3f ns after the rising edge", $realtime - edge_time));
    end
  end

  // Compare the outputs just after each edge and just before the next
  always @(posedge clk) begin
    logic [83:0] early;
    if (watch_outputs) begin
      #(period_ns / 100.0);
      early = outputs();
      #(period_ns * 0.97);
      if (watch_outputs && outputs() !== early && !(test_mode && reset_change_time > edge_time)) begin
        fail($sformatf("outputs %h just after the edge and %h just before the next", early, outputs()));
      end
    end
  end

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

  // Take the handshakes of this edge
  // Words taken before the synchronized reset asserts are lost, so the sender retires them.
  task automatic take_words(bit lost);
    if (ref_valid && ref_ready) begin
      if (phase == RUNNING && trigger_kind[period] == TRIGGER_REFERENCE_WORD &&
          reference_index == trigger_value[period]) begin
        start_reset();
      end
      lost_words[REFERENCE_STREAM] += lost;
      reference_index++;
      reference_taken = 1'b1;
      quiet_cycles = 0;
    end
    if (cur_valid && cur_ready) begin
      lost_words[CURRENT_STREAM] += lost;
      current_index++;
      current_taken = 1'b1;
      quiet_cycles = 0;
    end
    if (cmd_valid && cmd_ready) begin
      if (phase == RUNNING && trigger_kind[period] == TRIGGER_COMMAND_WORD &&
          command_index == trigger_value[period]) begin
        start_reset();
      end
      lost_words[COMMAND_STREAM] += lost;
      command_index++;
      command_taken = 1'b1;
      quiet_cycles = 0;
    end
  endtask

  // Take a result at this edge
  task automatic take_result();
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

  // Lower rst_n at the planned time after this edge
  task automatic start_reset();
    realtime delay;
    if (period + 1 >= periods) begin
      fail("reset trigger in the last period");
    end
    delay = period_ns * real'(fall_time[period + 1]) / 256.0;
    $display("bench: cycle %0d, reset in period %0d after %0d of %0d results, rst_n falls %0.3f ns after the edge",
             cycle, period, period_results, result_end[period] - (period == 0 ? 0 : result_end[period - 1]), delay);
    phase = ASSERTING;
    edges_low = 0;
    force_valid = 1'b1;
    lost_words = '{0, 0, 0};
    fork
      begin
        #(delay);
        rst_n = 1'b0;
        reset_change_time = $realtime;
        check_fall();
      end
    join_none
  endtask

  // In test mode the readies follow rst_n at once
  task automatic check_fall();
    if (test_mode) begin
      #(period_ns / 16.0);
      if (ref_ready !== 1'b0 || cur_ready !== 1'b0 || cmd_ready !== 1'b0) begin
        fail("an input ready is high after rst_n fell in test mode");
      end
    end
  endtask

  // Raise rst_n at the planned time after this edge
  task automatic end_reset();
    realtime delay;
    delay = period_ns * real'(rise_time[period]) / 256.0;
    phase = RELEASING;
    edges_high = 0;
    fork
      begin
        #(delay);
        rst_n = 1'b1;
        reset_change_time = $realtime;
      end
    join_none
  endtask

  // Move the scoreboard to the next period
  // Control registers clear at the edge after the synchronized reset asserts, and a result
  // taken at that edge has still been delivered.
  task automatic next_period();
    $display("bench: cycle %0d, reset asserted, %0d reference, %0d current and %0d command words lost", cycle,
             lost_words[REFERENCE_STREAM], lost_words[CURRENT_STREAM], lost_words[COMMAND_STREAM]);
    result_index = result_end[period];
    period++;
    period_results = 0;
    holding_result = 1'b0;
    $display("bench: streams stand at command word %0d, reference word %0d, current word %0d", command_index,
             reference_index, current_index);
    $display("bench: they align at command word %0d, reference word %0d, current word %0d, row tag %0d, rows dropped %03b",
             aligned_command[period], aligned_reference[period], aligned_current[period], aligned_tag[period],
             dropped_rows[period]);
  endtask

  // Check that input readies are low
  task automatic check_readies_low(string when);
    if (ref_ready !== 1'b0 || cur_ready !== 1'b0 || cmd_ready !== 1'b0) begin
      fail({"an input ready is high ", when});
    end
  endtask

  // Sample the ports at the rising edge
  task automatic sample();
    bit low;
    low = rst_n === 1'b0;

    // Assert the reset
    if (phase == ASSERTING) begin
      if (!low) begin
        fail("rst_n is not low at the edge after the reset started");
      end
      edges_low++;
      if (edges_low <= sync_edges) begin
        if (!power_on) begin
          if ($isunknown({ref_ready, cur_ready, cmd_ready, result_valid})) begin
            fail("a handshake output is unknown");
          end
          take_words(1'b1);
          take_result();
        end
      end else begin
        check_readies_low("while the synchronized reset is asserted");
        if (edges_low == sync_edges + 1) begin
          if (power_on) begin
            power_on = 1'b0;
            watch_outputs = 1'b1;
          end else begin
            take_result();
            next_period();
          end
        end else if (result_valid !== 1'b0) begin
          fail("result_valid is high while the block is in reset");
        end
      end
      if (edges_low == low_edges[period]) begin
        end_reset();
      end
      return;
    end

    // Release the reset
    if (phase == RELEASING) begin
      if (low) begin
        fail("rst_n is low at the edge after it rose");
      end
      edges_high++;
      if (result_valid !== 1'b0) begin
        fail("result_valid is high while the block leaves reset");
      end
      if (edges_high <= sync_edges) begin
        check_readies_low("before the synchronized reset is released");
        return;
      end
      note_first_words();
      phase = RUNNING;
      force_valid = 1'b0;
      reset_end_cycle = cycle - 1;
      $display("bench: cycle %0d, reset released, period %0d", cycle, period);
    end
    if ($isunknown({ref_ready, cur_ready, cmd_ready, result_valid})) begin
      fail("a handshake output is unknown");
    end

    // Check that the refill moves on while the search cannot read
    if (ref_valid && !ref_ready && reference_index >= aligned_reference[period] + ALIGNED_WORDS &&
        reference_index < aligned_reference[period] + UNREAD_WORDS) begin
      fail($sformatf("reference word %0d of the first stripe after reset refused",
                     reference_index - aligned_reference[period]));
    end

    // Retire stream words and results
    take_words(1'b0);
    take_result();
    check_first_words();
  endtask

  // Note the words offered in the first cycle after reset
  // A port that aligns may read a word's markers before it takes it, so a word without a
  // row-start marker must be taken within three cycles, and a row-start word may wait for
  // the alignment.
  task automatic note_first_words();
    first_words[REFERENCE_STREAM] = ref_valid && !(ref_first && ref_row_start);
    first_words[CURRENT_STREAM] = cur_valid && !(cur_first && cur_row_start);
    first_words[COMMAND_STREAM] = cmd_valid && !(cmd_data[63:60] == 4'd2 && cmd_data[16]);
    first_indices = '{command_index, reference_index, current_index};
    first_deadline = cycle + 2;
  endtask

  task automatic check_first_words();
    int unsigned indices [3];
    if (cycle != first_deadline) begin
      return;
    end
    indices = '{command_index, reference_index, current_index};
    for (int stream = 0; stream < 3; stream++) begin
      if (first_words[stream] && indices[stream] == first_indices[stream]) begin
        fail({"the ", stream_name(stream), " word offered in the first cycle after reset was not taken within three cycles"});
      end
    end
  endtask

  // Find whether a hold keeps a stream word back
  function automatic bit held(int unsigned stream, int unsigned word);
    for (int index = 0; index < holds; index++) begin
      if (hold_stream[index] == stream && hold_word[index] == word && hold_period[index] == period) begin
        if (hold_results[index] == UNTIL_RESET || period_results < hold_results[index]) begin
          return 1'b1;
        end
        if (hold_met[index] == 0) begin
          hold_met[index] = cycle;
        end
        if (cycle - hold_met[index] < hold_delay[index]) begin
          return 1'b1;
        end
        if (!hold_released[index]) begin
          hold_released[index] = 1'b1;
          $display("bench: cycle %0d, %s word %0d offered after %0d results and %0d cycles", cycle,
                   stream_name(stream), word, period_results, hold_delay[index]);
          if (hold_mark[index] != 0) begin
            $display("bench: reference word %0d is %0d words past word %0d", reference_index,
                     int'(reference_index) - int'(hold_mark[index]), hold_mark[index]);
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Drive the ports after the falling edge
  task automatic drive();
    bit reference_offer;
    bit current_offer;
    bit command_offer;
    bit quiet;

    // Offer nothing before the power-on reset has reached the ports
    quiet = power_on && edges_low < sync_edges;

    // Offer stream words, holding any that was not taken
    reference_offer = !quiet && reference_index < reference_length && !held(REFERENCE_STREAM, reference_index);
    current_offer = !quiet && current_index < current_length && !held(CURRENT_STREAM, current_index);
    command_offer = !quiet && command_index < command_length && !held(COMMAND_STREAM, command_index);
    if (!ref_valid || reference_taken || force_valid) begin
      ref_valid = reference_offer && (force_valid || chance(reference_rate));
    end
    ref_first = reference_offer ? references[reference_index][128] : 1'b0;
    ref_row_start = reference_offer ? references[reference_index][129] : 1'b0;
    ref_row_tag = reference_offer ? references[reference_index][131:130] : 2'd0;
    ref_data = reference_offer ? references[reference_index][127:0] : '0;
    if (!cur_valid || current_taken || force_valid) begin
      cur_valid = current_offer && (force_valid || chance(current_rate));
    end
    cur_first = current_offer ? currents[current_index][128] : 1'b0;
    cur_row_start = current_offer ? currents[current_index][129] : 1'b0;
    cur_row_tag = current_offer ? currents[current_index][131:130] : 2'd0;
    cur_data = current_offer ? currents[current_index][127:0] : '0;
    if (!cmd_valid || command_taken || force_valid) begin
      cmd_valid = command_offer && (force_valid || chance(command_rate));
    end
    cmd_data = command_offer ? commands[command_index] : '0;
    reference_taken = 1'b0;
    current_taken = 1'b0;
    command_taken = 1'b0;
    result_ready = chance(result_rate);
  endtask

  // Run the case
  initial begin
    period = 0;
    command_index = 0;
    reference_index = 0;
    current_index = 0;
    result_index = 0;
    period_results = 0;
    cycle = 0;
    quiet_cycles = 0;
    reset_end_cycle = 0;
    last_result_cycle = 0;
    phase = ASSERTING;
    power_on = 1'b1;
    edges_low = 0;
    edges_high = 0;
    lost_words = '{0, 0, 0};
    force_valid = 1'b1;
    reference_taken = 1'b0;
    current_taken = 1'b0;
    command_taken = 1'b0;
    holding_result = 1'b0;
    held_result = '0;
    watch_outputs = 1'b0;
    reset_change_time = 0.0;
    done = 1'b0;
    drain = 0;
    first_deadline = 0;
    load_case();

    // Assert reset before the first edge
    #(period_ns * real'(fall_time[0]) / 256.0);
    rst_n = 1'b0;
    reset_change_time = $realtime;
    forever begin
      @(posedge clk);
      cycle++;
      quiet_cycles++;
      sample();

      // Watch for a hang
      if (quiet_cycles > watchdog_cycles && phase == RUNNING) begin
        fail($sformatf("watchdog, no transfer for %0d cycles with %0d of %0d results", quiet_cycles,
                       result_index, result_end[periods - 1]));
      end
      if (cycle > cycle_limit) begin
        fail("cycle limit reached");
      end

      // Finish after the last result and the last stream word
      if (period == periods - 1 && result_index == result_end[period] && phase == RUNNING) begin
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
        if (command_index == command_length && reference_index == reference_length &&
            current_index == current_length) begin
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
