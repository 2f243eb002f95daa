// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 16384;

    logic          clk;
    logic          rst_n;
    logic          scan_en;
    logic          test_mode;
    logic [15:0]   scan_in;
    wire  [15:0]   scan_out;
    wire           ref_ready;
    wire           cur_ready;
    wire           cmd_ready;
    wire           result_valid;
    wire  [63:0]   result_data;

    logic          sent [CHAINS][MAX_CYCLES];
    logic          seen [CHAINS][MAX_CYCLES];
    logic [31:0]   random_state [CHAINS];
    int            scan_flops;
    int            longest;
    int            cycles;
    int            total;
    int            failures;

    ime_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .ref_valid   (1'b0),
        .ref_first   (1'b0),
        .ref_row_start(1'b0),
        .ref_row_tag (2'd0),
        .ref_data    (128'd0),
        .ref_ready   (ref_ready),
        .cur_valid   (1'b0),
        .cur_first   (1'b0),
        .cur_row_start(1'b0),
        .cur_row_tag (2'd0),
        .cur_data    (128'd0),
        .cur_ready   (cur_ready),
        .cmd_valid   (1'b0),
        .cmd_data    (64'd0),
        .cmd_ready   (cmd_ready),
        .result_valid(result_valid),
        .result_data (result_data),
        .result_ready(1'b0),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Shift clock, 100 MHz
    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // Find the delay and polarity at which a chain's output repeats its input
    task automatic find_length(input int chain, output int length, output logic inverted, output int hits);
        logic same;
        length   = 0;
        hits     = 0;
        inverted = 1'b0;
        for (int candidate = 1; candidate <= longest; candidate++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                same = 1'b1;
                for (int t = candidate - 1; t < cycles && same; t++) begin
                    if (seen[chain][t] !== (sent[chain][t - candidate + 1] ^ polarity[0])) begin
                        same = 1'b0;
                    end
                end
                if (same) begin
                    hits++;
                    length   = candidate;
                    inverted = polarity[0];
                end
            end
        end
    endtask

    initial begin
        int   lower;
        int   upper;
        int   length;
        int   hits;
        int   unknown;
        logic inverted;

        // Take the scan flop count from the netlist
        if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS) begin
            $display("SCAN FAIL: no +scan_flops count of at least %0d", CHAINS);
            $finish;
        end

        // Look for chains up to twice the balanced length, and shift three times that
        lower   = scan_flops / CHAINS;
        upper   = (scan_flops + CHAINS - 1) / CHAINS;
        longest = 2 * upper + 8;
        cycles  = 3 * longest;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $display("scan_shift: %0d scan flops, chains of %0d or %0d expected, %0d shift cycles", scan_flops, lower, upper, cycles);

        // Enter shift mode with the tester owning the reset
        rst_n     = 1'b1;
        scan_en   = 1'b1;
        test_mode = 1'b1;
        scan_in   = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            random_state[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;
        end

        // Shift a different random pattern into every chain
        // Inputs change and outputs are sampled on the falling edge, away from the capturing edge.
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            if (t > 0) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    seen[chain][t - 1] = scan_out[chain];
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                random_state[chain] = random_state[chain] ^ (random_state[chain] << 13);
                random_state[chain] = random_state[chain] ^ (random_state[chain] >> 17);
                random_state[chain] = random_state[chain] ^ (random_state[chain] << 5);
                sent[chain][t]      = random_state[chain][0];
                scan_in[chain]      = random_state[chain][0];
            end
            if (t % 256 == 0) begin
                $display("scan_shift: cycle %0d of %0d", t, cycles);
                $fflush();
            end
        end
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
            seen[chain][cycles - 1] = scan_out[chain];
        end

        // Judge each chain's length and pattern
        // Every stage feeds QN to the next scan input, so a chain of odd length inverts.
        total    = 0;
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            find_length(chain, length, inverted, hits);
            total += length;
            if (hits != 1) begin
                unknown = 0;
                for (int t = longest; t < cycles; t++) begin
                    unknown += (seen[chain][t] !== 1'b0) && (seen[chain][t] !== 1'b1);
                end
                $display("SCAN FAIL chain %0d: output repeats the input at %0d delays up to %0d flops, X or Z in %0d of the last %0d cycles",
                         chain, hits, longest, unknown, cycles - longest);
                failures++;
            end else if (inverted != length[0]) begin
                $display("SCAN FAIL chain %0d: %0d flops, pattern %s, expected %s", chain, length,
                         inverted ? "inverted" : "true", length[0] ? "inverted" : "true");
                failures++;
            end else if (length < lower || length > upper) begin
                $display("SCAN FAIL chain %0d: %0d flops, expected %0d or %0d", chain, length, lower, upper);
                failures++;
            end else begin
                $display("scan_shift: chain %2d: %0d flops, %0d bits out intact, %s", chain, length,
                         cycles - length + 1, inverted ? "inverted" : "true");
            end
        end

        // Account for every scan flop
        if (failures == 0 && total != scan_flops) begin
            $display("SCAN FAIL: chains hold %0d flops, the netlist %0d", total, scan_flops);
            failures++;
        end
        if (failures == 0) begin
            $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
        end else begin
            $display("SCAN FAIL: %0d chains failed", failures);
        end
        $finish;
    end

endmodule
