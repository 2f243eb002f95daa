// Input stream port
module ime_stream_in #(
    parameter int WIDTH = 128,
    parameter int KEPT  = WIDTH
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    input  logic [3:0]       in_marks,
    output logic             in_ready,
    output logic             port_ready,
    output logic             port_valid,
    output logic [WIDTH-1:0] port_data,
    input  logic [KEPT-1:0]  port_word,
    input  logic             port_keep,
    input  logic             allow,
    input  logic             aligned,
    input  logic             drop,
    output logic             peek_held,
    output logic [1:0]       peek_tag,
    output logic             out_valid,
    output logic [KEPT-1:0]  out_data,
    input  logic             out_pop
);

    // Each read pointer copy selects at most this many bits
    localparam int GROUP  = 8;
    localparam int COPIES = (KEPT + GROUP - 1) / GROUP;

    logic             ready_q;
    logic             port_clk;
    logic [WIDTH-1:0] port_q;
    logic             port_valid_q;
    logic [1:0]       count;
    logic [1:0]       count_next;
    logic             write_pointer;
    logic [COPIES-1:0] read_pointer;
    logic [KEPT-1:0]  entry0;
    logic [KEPT-1:0]  entry1;
    logic             entry0_clk;
    logic             entry1_clk;
    logic             push;
    logic             bypass;
    logic             store;
    logic             take;
    logic             peek_valid;
    logic [3:0]       peek_marks;
    logic             peek_start;
    logic             peek_take;

    // Gate the ready with the synchronized reset
    // Only the pin takes the gated ready. The logic inside uses the flop, which the reset holds anyway.
    assign in_ready   = ready_q & reset_n;
    assign port_ready = ready_q;

    // Port flop
    ime_clock_gate u_port_gate (
        .clk      (clk),
        .enable   (ready_q),
        .scan_en  (scan_en),
        .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_q <= in_data;
    end

    // A row start taken only to drop it never becomes valid in the port flop
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            port_valid_q <= 1'b0;
        end else begin
            port_valid_q <= in_valid & ready_q & (aligned | ~peek_start);
        end
    end

    assign port_valid = port_valid_q;
    assign port_data  = port_q;

    // Skid buffer, passed through when empty
    assign push   = port_valid_q & port_keep;
    assign bypass = push & (count == 2'd0) & out_pop;
    assign store  = push & ~bypass;
    assign take   = (count != 2'd0) & out_pop;

    assign out_valid = (count != 2'd0) | push;
    for (genvar i = 0; i < KEPT; i++) begin : g_out
        assign out_data[i] = (count == 2'd0) ? port_word[i] : (read_pointer[i / GROUP] ? entry1[i] : entry0[i]);
    end

    ime_clock_gate u_entry0_gate (
        .clk      (clk),
        .enable   (store & ~write_pointer),
        .scan_en  (scan_en),
        .gated_clk(entry0_clk)
    );

    always_ff @(posedge entry0_clk) begin
        entry0 <= port_word;
    end

    ime_clock_gate u_entry1_gate (
        .clk      (clk),
        .enable   (store & write_pointer),
        .scan_en  (scan_en),
        .gated_clk(entry1_clk)
    );

    always_ff @(posedge entry1_clk) begin
        entry1 <= port_word;
    end

    // Count entries and move the pointers
    assign count_next = count + {1'b0, store} - {1'b0, take};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count         <= 2'd0;
            write_pointer <= 1'b0;
        end else begin
            count <= count_next;
            if (store) begin
                write_pointer <= ~write_pointer;
            end
        end
    end

    for (genvar i = 0; i < COPIES; i++) begin : g_read_pointer
        (* keep *) always_ff @(posedge clk) begin
            if (!reset_n) begin
                read_pointer[i] <= 1'b0;
            end else if (take) begin
                read_pointer[i] <= ~read_pointer[i];
            end
        end
    end

    // Read the markers of a word that waits at the pins
    // The markers go straight from the pins to flops, so that the refill input keeps its short path to a first flop.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            peek_valid <= 1'b0;
        end else begin
            peek_valid <= in_valid & ~ready_q;
        end
    end

    always_ff @(posedge clk) begin
        peek_marks <= in_marks;
    end

    assign peek_start = peek_valid & peek_marks[0] & peek_marks[1];
    assign peek_held  = peek_start & ~ready_q;
    assign peek_tag   = peek_marks[3:2];

    // Take a peeked word to drop it
    // A row start stays with the sender until the alignment drops it or, once aligned, takes it.
    assign peek_take = ~ready_q & peek_valid & (~peek_start | drop);

    // Raise ready only with room for this word and the one in the port flop
    // Before the alignment the ready rises for one cycle at a time, after the markers of the word were read, and it
    // is low out of reset, so that no port takes a row start before the alignment decides.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ready_q <= 1'b0;
        end else if (aligned) begin
            ready_q <= allow & ({1'b0, count_next} + {2'b0, ready_q} <= 3'd1);
        end else begin
            ready_q <= peek_take;
        end
    end

endmodule
