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

    // Each mask copy gates this many bits of a vector, which the merge adders use several times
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
    logic [8:0]          s3_align_diff [PAIRS][16];

    logic                s4_diff_valid;
    logic                s4_diff_first;
    logic [PAIRS-1:0]    s4_diff_mask;
    vector_t             s4_diff_vector [PAIRS][8];

    logic                s5_tree1_valid;
    logic                s5_tree1_first;
    logic [PAIRS-1:0][2*MASK_COPIES-1:0] s5_tree1_mask;
    vector_t             s5_tree1_vector [PAIRS][3];

    logic                s6_tree2_valid;
    logic [1:0]          s6_tree2_first;
    vector_t             s6_tree2_sum;
    vector_t             s6_tree2_carry;

    logic [15:0]         s7_acc_sad;

    logic                align_clk;
    logic                diff_clk;
    logic                tree1_clk;
    logic                tree2_clk;
    logic                acc_clk;
    logic [15:0]         acc_base;

    vector_t             pair_sum [PAIRS];
    vector_t             pair_carry [PAIRS];
    vector_t             tree_sum;
    vector_t             tree_carry;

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
    end

    // Copy the mask for sum and carry bits, and first for each accumulator byte
    for (genvar p = 0; p < PAIRS; p++) begin : g_mask
        for (genvar i = 0; i < 2 * MASK_COPIES; i++) begin : g_copy
            (* keep *) always_ff @(posedge clk) begin
                s5_tree1_mask[p][i] <= s4_diff_mask[p];
            end
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_first
        (* keep *) always_ff @(posedge clk) begin
            s6_tree2_first[i] <= s5_tree1_first;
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

        logic [7:0] magnitude [16];
        vector_t    level1 [11];
        vector_t    level3 [6];
        vector_t    level4 [4];
        vector_t    level5 [3];

        // Subtract the current pixels
        for (genvar i = 0; i < 16; i++) begin : g_pixel
            always_ff @(posedge align_clk) begin
                s3_align_diff[p][i] <= {1'b0, ref_rows[p][8*i +: 8]} - {1'b0, cur_rows[p][8*i +: 8]};
            end

            assign magnitude[i] = s3_align_diff[p][i][8] ? 8'(-s3_align_diff[p][i]) : s3_align_diff[p][i][7:0];
        end

        // Compress 16 magnitudes to 11, then 8
        for (genvar g = 0; g < 5; g++) begin : g_level1
            assign level1[2*g]     = csa_sum(vector_t'(magnitude[3*g]), vector_t'(magnitude[3*g+1]), vector_t'(magnitude[3*g+2]));
            assign level1[2*g + 1] = csa_carry(vector_t'(magnitude[3*g]), vector_t'(magnitude[3*g+1]), vector_t'(magnitude[3*g+2]));
        end

        assign level1[10] = vector_t'(magnitude[15]);

        always_ff @(posedge diff_clk) begin
            for (int g = 0; g < 3; g++) begin
                s4_diff_vector[p][2*g]     <= csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
                s4_diff_vector[p][2*g + 1] <= csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
            end
            s4_diff_vector[p][6] <= level1[9];
            s4_diff_vector[p][7] <= level1[10];
        end

        // Compress 8 to 6, 4 and 3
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
            s5_tree1_vector[p][0] <= level5[0];
            s5_tree1_vector[p][1] <= level5[1];
            s5_tree1_vector[p][2] <= level5[2];
        end

        vector_t level6_sum;
        vector_t level6_carry;

        // Compress 3 to 2 and drop a pair outside its point's rows
        assign level6_sum   = csa_sum(s5_tree1_vector[p][0], s5_tree1_vector[p][1], s5_tree1_vector[p][2]);
        assign level6_carry = csa_carry(s5_tree1_vector[p][0], s5_tree1_vector[p][1], s5_tree1_vector[p][2]);

        for (genvar i = 0; i < 13; i++) begin : g_drop
            assign pair_sum[p][i]   = level6_sum[i] & s5_tree1_mask[p][i / MASK_GROUP];
            assign pair_carry[p][i] = level6_carry[i] & s5_tree1_mask[p][MASK_COPIES + i / MASK_GROUP];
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

    always_ff @(posedge tree2_clk) begin
        s6_tree2_sum   <= tree_sum;
        s6_tree2_carry <= tree_carry;
    end

    // Accumulate, starting again at the first rows of a candidate
    for (genvar i = 0; i < 16; i++) begin : g_base
        assign acc_base[i] = s7_acc_sad[i] & ~s6_tree2_first[i / 8];
    end

    always_ff @(posedge acc_clk) begin
        s7_acc_sad <= acc_base + 16'(s6_tree2_sum) + 16'(s6_tree2_carry);
    end

    assign sad = s7_acc_sad;

endmodule
