// Row aligner
module ime_row_aligner #(
    parameter int ROWS_PER_CYCLE = 2
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         read,
    input  logic         issue,
    input  logic         word_swap,
    input  logic [3:0]   shift,
    input  logic         pair_select,
    input  logic [127:0] even_word,
    input  logic [127:0] odd_word,
    input  logic [143:0] other_row,
    output logic [143:0] own_row,
    output logic [143:0] paired_row
);

    // Each select copy drives at most this many muxes
    localparam int GROUP = 8;

    localparam int SWAP_BITS   = 256;
    localparam int SHIFT8_BITS = 200;
    localparam int SHIFT4_BITS = 168;
    localparam int SHIFT2_BITS = 152;
    localparam int SHIFT1_BITS = 144;

    localparam int SWAP_COPIES   = (SWAP_BITS + GROUP - 1) / GROUP;
    localparam int SHIFT8_COPIES = (SHIFT8_BITS + GROUP - 1) / GROUP;
    localparam int SHIFT4_COPIES = (SHIFT4_BITS + GROUP - 1) / GROUP;
    localparam int SHIFT2_COPIES = (SHIFT2_BITS + GROUP - 1) / GROUP;
    localparam int SHIFT1_COPIES = (SHIFT1_BITS + GROUP - 1) / GROUP;
    localparam int PAIR_COPIES   = (SHIFT1_BITS + GROUP - 1) / GROUP;

    logic                     s1_addr_read;
    logic [SWAP_COPIES-1:0]   s1_addr_swap;
    logic [SHIFT8_COPIES-1:0] s1_addr_shift8;
    logic [SHIFT4_COPIES-1:0] s1_addr_shift4;
    logic [SHIFT2_COPIES-1:0] s1_addr_shift2;
    logic                     s1_addr_shift1;

    logic [SHIFT1_COPIES-1:0] s2_read_shift1;
    logic [SHIFT2_BITS-1:0]   s2_read_row;

    logic                     row_clk;
    logic [SWAP_BITS-1:0]     ordered;
    logic [SHIFT8_BITS-1:0]   shifted8;
    logic [SHIFT4_BITS-1:0]   shifted4;
    logic [SHIFT2_BITS-1:0]   shifted2;

    // Stage 1 controls
    (* keep *) always_ff @(posedge clk) begin
        if (!reset_n) begin
            s1_addr_read <= 1'b0;
        end else begin
            s1_addr_read <= read;
        end
    end

    // Keep this apart from the other aligner's, which holds the same value
    (* keep *) always_ff @(posedge clk) begin
        s1_addr_shift1 <= shift[0];
    end

    // Copy the wide selects so that each drives one group
    for (genvar i = 0; i < SWAP_COPIES; i++) begin : g_swap
        (* keep *) always_ff @(posedge clk) begin
            s1_addr_swap[i] <= word_swap;
        end
    end

    for (genvar i = 0; i < SHIFT8_COPIES; i++) begin : g_shift8
        (* keep *) always_ff @(posedge clk) begin
            s1_addr_shift8[i] <= shift[3];
        end
    end

    for (genvar i = 0; i < SHIFT4_COPIES; i++) begin : g_shift4
        (* keep *) always_ff @(posedge clk) begin
            s1_addr_shift4[i] <= shift[2];
        end
    end

    for (genvar i = 0; i < SHIFT2_COPIES; i++) begin : g_shift2
        (* keep *) always_ff @(posedge clk) begin
            s1_addr_shift2[i] <= shift[1];
        end
    end

    // Order the two words
    for (genvar i = 0; i < 128; i++) begin : g_order
        assign ordered[i]       = s1_addr_swap[i / GROUP] ? odd_word[i] : even_word[i];
        assign ordered[i + 128] = s1_addr_swap[(i + 128) / GROUP] ? even_word[i] : odd_word[i];
    end

    // Rotate by 8 pixels, keeping 25
    for (genvar i = 0; i < SHIFT8_BITS; i++) begin : g_shift8_mux
        assign shifted8[i] = s1_addr_shift8[i / GROUP] ? ordered[(i + 64) % SWAP_BITS] : ordered[i];
    end

    // Shift by 4 pixels, keeping 21
    for (genvar i = 0; i < SHIFT4_BITS; i++) begin : g_shift4_mux
        assign shifted4[i] = s1_addr_shift4[i / GROUP] ? shifted8[i + 32] : shifted8[i];
    end

    // Shift by 2 pixels, keeping 19
    for (genvar i = 0; i < SHIFT2_BITS; i++) begin : g_shift2_mux
        assign shifted2[i] = s1_addr_shift2[i / GROUP] ? shifted4[i + 16] : shifted4[i];
    end

    // Stage 2 registers
    ime_clock_gate u_row_gate (
        .clk      (clk),
        .enable   (s1_addr_read),
        .scan_en  (scan_en),
        .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
        s2_read_row <= shifted2;
    end

    // Copy the last shift select with the row
    for (genvar i = 0; i < SHIFT1_COPIES; i++) begin : g_shift1
        (* keep *) always_ff @(posedge row_clk) begin
            s2_read_shift1[i] <= s1_addr_shift1;
        end
    end

    // Shift by 1 pixel, keeping 18
    for (genvar i = 0; i < SHIFT1_BITS; i++) begin : g_shift1_mux
        assign own_row[i] = s2_read_shift1[i / GROUP] ? s2_read_row[i + 8] : s2_read_row[i];
    end

    if (ROWS_PER_CYCLE == 1) begin : g_pair

        logic                   s1_addr_issue;
        logic                   s1_addr_pair;
        logic                   select_clk;
        logic [PAIR_COPIES-1:0] s2_read_pair;

        // Keep these apart from the other aligner's, which hold the same values
        (* keep *) always_ff @(posedge clk) begin
            if (!reset_n) begin
                s1_addr_issue <= 1'b0;
            end else begin
                s1_addr_issue <= issue;
            end
        end

        (* keep *) always_ff @(posedge clk) begin
            s1_addr_pair <= pair_select;
        end

        ime_clock_gate u_select_gate (
            .clk      (clk),
            .enable   (s1_addr_issue),
            .scan_en  (scan_en),
            .gated_clk(select_clk)
        );

        for (genvar i = 0; i < PAIR_COPIES; i++) begin : g_copy
            (* keep *) always_ff @(posedge select_clk) begin
                s2_read_pair[i] <= s1_addr_pair;
            end
        end

        // Take the row of either parity
        for (genvar i = 0; i < SHIFT1_BITS; i++) begin : g_pair_mux
            assign paired_row[i] = s2_read_pair[i / GROUP] ? other_row[i] : own_row[i];
        end

    end else begin : g_own

        // Two rows a cycle leave in parity order, and the current rows are paired with them instead
        assign paired_row = own_row;

    end

endmodule
