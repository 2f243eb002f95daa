// Result port
module ime_result_port (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [63:0] push_data,
    output logic        free,
    output logic        result_valid,
    input  logic        result_ready,
    output logic [63:0] result_data
);

    logic        valid_q;
    logic        data_clk;
    logic [63:0] data_q;

    // Hold the word until the receiver takes it
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= push | (valid_q & ~result_ready);
        end
    end

    // Load only into an empty register
    ime_clock_gate u_data_gate (
        .clk      (clk),
        .enable   (push),
        .scan_en  (scan_en),
        .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        data_q <= push_data;
    end

    assign free         = ~valid_q;
    assign result_valid = valid_q & reset_n;
    assign result_data  = data_q;

endmodule
