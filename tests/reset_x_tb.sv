// Reset from unknown state bench
`timescale 1ns/1ps

module reset_x_tb;

    localparam int DEPTH = 65536;
    localparam int RESET_CYCLES = 8;

    logic          clk;
    logic          rst_n;
    logic          ref_valid;
    logic          ref_first;
    logic          ref_row_start;
    logic [1:0]    ref_row_tag;
    logic [127:0]  ref_data;
    logic          cur_valid;
    logic          cur_first;
    logic          cur_row_start;
    logic [1:0]    cur_row_tag;
    logic [127:0]  cur_data;
    logic          cmd_valid;
    logic [63:0]   cmd_data;
    logic          result_ready;
    logic          scan_en;
    logic          test_mode;
    logic [15:0]   scan_in;
    wire           ref_ready;
    wire           cur_ready;
    wire           cmd_ready;
    wire           result_valid;
    wire  [63:0]   result_data;
    wire  [15:0]   scan_out;
    wire  [3:0]    controls;

    logic [131:0]  references [DEPTH];
    logic [131:0]  currents [DEPTH];
    logic [63:0]   commands [DEPTH];
    logic [63:0]   expected [DEPTH];
    string         folder;
    int            reference_count;
    int            current_count;
    int            command_count;
    int            result_count;
    int            result_limit;
    int            cycle_limit;
    int            reference_index;
    int            current_index;
    int            command_index;
    int            results;
    int            equal;
    int            cycle;
    int            checked;
    int            unknown;
    bit            checking;

    ime_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .ref_valid   (ref_valid),
        .ref_first   (ref_first),
        .ref_row_start(ref_row_start),
        .ref_row_tag (ref_row_tag),
        .ref_data    (ref_data),
        .ref_ready   (ref_ready),
        .cur_valid   (cur_valid),
        .cur_first   (cur_first),
        .cur_row_start(cur_row_start),
        .cur_row_tag (cur_row_tag),
        .cur_data    (cur_data),
        .cur_ready   (cur_ready),
        .cmd_valid   (cmd_valid),
        .cmd_data    (cmd_data),
        .cmd_ready   (cmd_ready),
        .result_valid(result_valid),
        .result_data (result_data),
        .result_ready(result_ready),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Core clock, 1 GHz
    initial begin
        clk = 1'b0;
        forever #0.5 clk = ~clk;
    end

    // Check the control outputs
    // They are sampled just before the rising edge, where the bench also acts on them.
    assign controls = {ref_ready, cur_ready, cmd_ready, result_valid};

    always @(posedge clk) begin
        if (checking) begin
            checked++;
            if ($isunknown(controls)) begin
                unknown++;
                if (unknown <= 10) begin
                    $display("RESET_X FAIL at checked edge %0d: ref_ready %b cur_ready %b cmd_ready %b result_valid %b",
                             checked, ref_ready, cur_ready, cmd_ready, result_valid);
                end
            end
        end
    end

    initial begin
        // Read the case
        if (!$value$plusargs("case=%s", folder)) begin
            $display("RESET_X FAIL: no +case=FOLDER given");
            $finish;
        end
        if (!$value$plusargs("results=%d", result_limit)) begin
            result_limit = DEPTH;
        end
        if (!$value$plusargs("cycles=%d", cycle_limit)) begin
            cycle_limit = 100000;
        end
        $readmemh({folder, "/references.hex"}, references);
        $readmemh({folder, "/currents.hex"}, currents);
        $readmemh({folder, "/commands.hex"}, commands);
        $readmemh({folder, "/results.hex"}, expected);
        // Count the words, which end at the first unknown entry
        reference_count = 0;
        while (reference_count < DEPTH && !$isunknown(references[reference_count])) reference_count++;
        current_count = 0;
        while (current_count < DEPTH && !$isunknown(currents[current_count])) current_count++;
        command_count = 0;
        while (command_count < DEPTH && !$isunknown(commands[command_count])) command_count++;
        result_count = 0;
        while (result_count < DEPTH && !$isunknown(expected[result_count])) result_count++;
        if (reference_count == 0 || current_count == 0 || command_count == 0 || result_count == 0) begin
            $display("RESET_X FAIL: cannot read the case in %s", folder);
            $finish;
        end
        if (result_limit > result_count) begin
            result_limit = result_count;
        end
        $display("reset_x: case %s, %0d reference, %0d current and %0d command words, %0d of %0d results",
                 folder, reference_count, current_count, command_count, result_limit, result_count);

        // Start from unknown state with the streams idle and their data unknown
        rst_n        = 1'bx;
        ref_valid    = 1'b0;
        ref_first    = 1'bx;
        ref_row_start = 1'bx;
        ref_row_tag  = 'x;
        ref_data     = 'x;
        cur_valid    = 1'b0;
        cur_first    = 1'bx;
        cur_row_start = 1'bx;
        cur_row_tag  = 'x;
        cur_data     = 'x;
        cmd_valid    = 1'b0;
        cmd_data     = 'x;
        result_ready = 1'b0;
        scan_en      = 1'b0;
        test_mode    = 1'b0;
        scan_in      = 'x;
        checking     = 1'b0;
        checked      = 0;
        unknown      = 0;
        cycle        = 0;
        @(negedge clk);

        // Assert the reset and check from its fourth edge on
        // The synchronized reset asserts at the second edge, and control registers clear at the third.
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        checking = 1'b1;
        $display("reset_x: reset asserted, checking ref_ready, cur_ready, cmd_ready and result_valid every cycle");
        repeat (RESET_CYCLES - 3) @(negedge clk);
        rst_n = 1'b1;

        // Idle a while with results held back, then stream the case
        repeat (32) @(negedge clk);
        result_ready    = 1'b1;
        reference_index = 0;
        current_index   = 0;
        command_index   = 0;
        results         = 0;
        equal           = 0;
        $display("reset_x: reset released, streaming the case");
        while (results < result_limit && cycle < cycle_limit) begin
            ref_valid = reference_index < reference_count;
            ref_first = ref_valid ? references[reference_index][128] : 1'bx;
            ref_row_start = ref_valid ? references[reference_index][129] : 1'bx;
            ref_row_tag = ref_valid ? references[reference_index][131:130] : 'x;
            ref_data  = ref_valid ? references[reference_index][127:0] : 'x;
            cur_valid = current_index < current_count;
            cur_first = cur_valid ? currents[current_index][128] : 1'bx;
            cur_row_start = cur_valid ? currents[current_index][129] : 1'bx;
            cur_row_tag = cur_valid ? currents[current_index][131:130] : 'x;
            cur_data  = cur_valid ? currents[current_index][127:0] : 'x;
            cmd_valid = command_index < command_count;
            cmd_data  = cmd_valid ? commands[command_index] : 'x;

            // Take the handshakes at the edge
            @(posedge clk);
            if (ref_valid && ref_ready === 1'b1) reference_index++;
            if (cur_valid && cur_ready === 1'b1) current_index++;
            if (cmd_valid && cmd_ready === 1'b1) command_index++;
            if (result_valid === 1'b1) begin
                equal += (result_data === expected[results]);
                results++;
            end
            cycle++;
            if (cycle % 2000 == 0) begin
                $display("reset_x: cycle %0d, %0d results", cycle, results);
                $fflush();
            end
            @(negedge clk);
        end
        checking = 1'b0;

        // Report
        $display("reset_x: %0d cycles checked, %0d with an unknown control output, %0d results in %0d cycles",
                 checked, unknown, results, cycle);
        $display("reset_x: %0d results equal the case's, which this check does not judge", equal);
        if (results < result_limit) begin
            $display("RESET_X FAIL: %0d of %0d results before the %0d-cycle limit", results, result_limit, cycle_limit);
        end else if (unknown != 0) begin
            $display("RESET_X FAIL: control outputs unknown in %0d cycles", unknown);
        end else begin
            $display("RESET_X PASS: no control output unknown in %0d cycles", checked);
        end
        $finish;
    end

endmodule
