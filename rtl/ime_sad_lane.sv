// SAD lane
module ime_sad_lane #(
    parameter int ROWS_PER_CYCLE = 2
) (
    input  logic                             clk,
    input  logic                             reset_n,
    input  logic                             scan_en,
    input  logic                             valid,
    input  logic                             first,
    input  logic [ROWS_PER_CYCLE-1:0]        pair_mask,
    input  logic [ROWS_PER_CYCLE-1:0][127:0] ref_rows,
    input  logic [ROWS_PER_CYCLE-1:0][127:0] cur_rows,
    output logic [15:0]                      sad
);

    localparam int PAIRS = ROWS_PER_CYCLE;

    // Low bits of the difference and of the sum, which the earlier of two stages adds
    localparam int DIFF_BITS = 6;
    localparam int SUM_BITS = 6;

    // Each mask copy gates this many bits of a sum or carry vector
    localparam int MASK_GROUP  = 3;
    localparam int MASK_COPIES = (13 + MASK_GROUP - 1) / MASK_GROUP;

    typedef logic [12:0] vector_t;

    // Add three vectors into a sum and a carry
    function automatic vector_t csa_sum(input vector_t a, input vector_t b, input vector_t c);
        return a ^ b ^ c;
    endfunction

    function automatic vector_t csa_carry(input vector_t a, input vector_t b, input vector_t c);
        return vector_t'(((a & b) | (a & c) | (b & c)) << 1);
    endfunction

    logic                s3_align_valid;
    logic                s3_align_first;
    logic [PAIRS-1:0]    s3_align_mask;
    logic [PAIRS-1:0][15:0][DIFF_BITS:0]   s3_align_low;
    logic [PAIRS-1:0][15:0][7-DIFF_BITS:0] s3_align_ref_high;
    logic [PAIRS-1:0][15:0][7-DIFF_BITS:0] s3_align_cur_high;

    logic                s4_diff_valid;
    logic                s4_diff_first;
    logic [PAIRS-1:0]    s4_diff_mask;
    vector_t [PAIRS-1:0][7:0] s4_diff_vector;

    logic                s5_tree1_valid;
    logic                s5_tree1_first;
    logic [PAIRS-1:0][2*MASK_COPIES-1:0] s5_tree1_mask;
    vector_t [PAIRS-1:0] s5_tree1_sum;
    vector_t [PAIRS-1:0] s5_tree1_carry;

    logic                s6_tree2_valid;
    logic                s6_tree2_first;
    logic [SUM_BITS-1:0] s6_tree2_low;
    logic [1:0]          s6_tree2_spill;
    logic [12-SUM_BITS:0] s6_tree2_high_sum;
    logic [12-SUM_BITS:0] s6_tree2_high_carry;

    logic [15:0]         s7_acc_sad;

    logic                align_clk;
    logic                diff_clk;
    logic                tree1_clk;
    logic                tree2_clk;
    logic                acc_clk;

    vector_t             pair_sum [PAIRS];
    vector_t             pair_carry [PAIRS];
    vector_t             tree_sum;
    vector_t             tree_carry;
    logic [SUM_BITS-1:0] low_base;
    logic [SUM_BITS+1:0] low_total;
    logic [15-SUM_BITS:0] high_base;

    // Valid, first and masks travel beside the data
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s3_align_valid <= 1'b0;
            s4_diff_valid  <= 1'b0;
            s5_tree1_valid <= 1'b0;
            s6_tree2_valid <= 1'b0;
        end else begin
            s3_align_valid <= valid;
            s4_diff_valid  <= s3_align_valid;
            s5_tree1_valid <= s4_diff_valid;
            s6_tree2_valid <= s5_tree1_valid;
        end
    end

    // Keep these apart from the other lanes', which may hold the same values
    (* keep *) always_ff @(posedge clk) begin
        s3_align_first <= first;
        s3_align_mask  <= pair_mask;
        s4_diff_first  <= s3_align_first;
        s4_diff_mask   <= s3_align_mask;
        s5_tree1_first <= s4_diff_first;
        s6_tree2_first <= s5_tree1_first;
    end

    // Copy the mask for sum and carry bits
    for (genvar p = 0; p < PAIRS; p++) begin : g_mask
        for (genvar i = 0; i < 2 * MASK_COPIES; i++) begin : g_copy
            (* keep *) always_ff @(posedge clk) begin
                s5_tree1_mask[p][i] <= s4_diff_mask[p];
            end
        end
    end

    // Clock each stage only for valid data
    ime_clock_gate u_align_gate (
        .clk      (clk),
        .enable   (valid),
        .scan_en  (scan_en),
        .gated_clk(align_clk)
    );

    ime_clock_gate u_diff_gate (
        .clk      (clk),
        .enable   (s3_align_valid),
        .scan_en  (scan_en),
        .gated_clk(diff_clk)
    );

    ime_clock_gate u_tree1_gate (
        .clk      (clk),
        .enable   (s4_diff_valid),
        .scan_en  (scan_en),
        .gated_clk(tree1_clk)
    );

    ime_clock_gate u_tree2_gate (
        .clk      (clk),
        .enable   (s5_tree1_valid),
        .scan_en  (scan_en),
        .gated_clk(tree2_clk)
    );

    ime_clock_gate u_acc_gate (
        .clk      (clk),
        .enable   (s6_tree2_valid),
        .scan_en  (scan_en),
        .gated_clk(acc_clk)
    );

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair

        logic [8:0] difference [16];
        logic [7:0] magnitude [16];
        vector_t    level1 [11];
        vector_t    level2 [8];
        vector_t    level3 [6];
        vector_t    level4 [4];
        vector_t    level5 [3];

        // Subtract the current pixels, the low bits in stage 3 and the rest with the borrow in stage 4
        for (genvar i = 0; i < 16; i++) begin : g_pixel
            always_ff @(posedge align_clk) begin
                s3_align_low[p][i]      <= {1'b0, ref_rows[p][8*i +: DIFF_BITS]} - {1'b0, cur_rows[p][8*i +: DIFF_BITS]};
                s3_align_ref_high[p][i] <= ref_rows[p][8*i+DIFF_BITS +: 8-DIFF_BITS];
                s3_align_cur_high[p][i] <= cur_rows[p][8*i+DIFF_BITS +: 8-DIFF_BITS];
            end

            assign difference[i][DIFF_BITS-1:0] = s3_align_low[p][i][DIFF_BITS-1:0];
            assign difference[i][8:DIFF_BITS]   = {1'b0, s3_align_ref_high[p][i]} - {1'b0, s3_align_cur_high[p][i]}
                                               - {{(8-DIFF_BITS){1'b0}}, s3_align_low[p][i][DIFF_BITS]};
            assign magnitude[i] = difference[i][8] ? 8'(-difference[i]) : difference[i][7:0];
        end

        // Compress 16 magnitudes to 11 and 8
        for (genvar g = 0; g < 5; g++) begin : g_level1
            assign level1[2*g]     = csa_sum(vector_t'(magnitude[3*g]), vector_t'(magnitude[3*g+1]), vector_t'(magnitude[3*g+2]));
            assign level1[2*g + 1] = csa_carry(vector_t'(magnitude[3*g]), vector_t'(magnitude[3*g+1]), vector_t'(magnitude[3*g+2]));
        end

        assign level1[10] = vector_t'(magnitude[15]);

        for (genvar g = 0; g < 3; g++) begin : g_level2
            assign level2[2*g]     = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
            assign level2[2*g + 1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
        end

        assign level2[6] = level1[9];
        assign level2[7] = level1[10];

        always_ff @(posedge diff_clk) begin
            for (int k = 0; k < 8; k++) begin
                s4_diff_vector[p][k] <= level2[k];
            end
        end

        // Compress 8 to 6, 4, 3 and 2
        for (genvar g = 0; g < 2; g++) begin : g_level3
            assign level3[2*g]     = csa_sum(s4_diff_vector[p][3*g], s4_diff_vector[p][3*g+1], s4_diff_vector[p][3*g+2]);
            assign level3[2*g + 1] = csa_carry(s4_diff_vector[p][3*g], s4_diff_vector[p][3*g+1], s4_diff_vector[p][3*g+2]);
        end

        assign level3[4] = s4_diff_vector[p][6];
        assign level3[5] = s4_diff_vector[p][7];

        for (genvar g = 0; g < 2; g++) begin : g_level4
            assign level4[2*g]     = csa_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
            assign level4[2*g + 1] = csa_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
        end

        assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
        assign level5[1] = csa_carry(level4[0], level4[1], level4[2]);
        assign level5[2] = level4[3];

        always_ff @(posedge tree1_clk) begin
            s5_tree1_sum[p]   <= csa_sum(level5[0], level5[1], level5[2]);
            s5_tree1_carry[p] <= csa_carry(level5[0], level5[1], level5[2]);
        end

        // Drop a pair outside its point's rows
        for (genvar i = 0; i < 13; i++) begin : g_drop
            assign pair_sum[p][i]   = s5_tree1_sum[p][i] & s5_tree1_mask[p][i / MASK_GROUP];
            assign pair_carry[p][i] = s5_tree1_carry[p][i] & s5_tree1_mask[p][MASK_COPIES + i / MASK_GROUP];
        end

    end

    // Merge the two rows
    if (PAIRS == 2) begin : g_merge
        vector_t merge_sum;
        vector_t merge_carry;

        assign merge_sum   = csa_sum(pair_sum[0], pair_carry[0], pair_sum[1]);
        assign merge_carry = csa_carry(pair_sum[0], pair_carry[0], pair_sum[1]);
        assign tree_sum    = csa_sum(merge_sum, merge_carry, pair_carry[1]);
        assign tree_carry  = csa_carry(merge_sum, merge_carry, pair_carry[1]);
    end else begin : g_single
        assign tree_sum   = pair_sum[0];
        assign tree_carry = pair_carry[0];
    end

    // Accumulate the low bits one stage ahead of the high bits
    // The sum's carry chain is split across stages 6 and 7. The low bits' carries into the high bits
    // (0 to 2) follow them with the tree's upper bits, so the high bits are complete one stage later.
    assign low_base  = s6_tree2_low & ~{SUM_BITS{s5_tree1_first}};
    assign low_total = {2'd0, low_base} + {2'd0, tree_sum[SUM_BITS-1:0]} + {2'd0, tree_carry[SUM_BITS-1:0]};

    always_ff @(posedge tree2_clk) begin
        s6_tree2_low        <= low_total[SUM_BITS-1:0];
        s6_tree2_spill      <= low_total[SUM_BITS+1:SUM_BITS];
        s6_tree2_high_sum   <= tree_sum[12:SUM_BITS];
        s6_tree2_high_carry <= tree_carry[12:SUM_BITS];
    end

    // Accumulate the high bits, starting again at the first rows of a candidate
    assign high_base = s7_acc_sad[15:SUM_BITS] & ~{(16-SUM_BITS){s6_tree2_first}};

    always_ff @(posedge acc_clk) begin
        s7_acc_sad[SUM_BITS-1:0] <= s6_tree2_low;
        s7_acc_sad[15:SUM_BITS]  <= high_base + (16-SUM_BITS)'(s6_tree2_high_sum) + (16-SUM_BITS)'(s6_tree2_high_carry)
                                  + (16-SUM_BITS)'(s6_tree2_spill);
    end

    assign sad = s7_acc_sad;

endmodule
