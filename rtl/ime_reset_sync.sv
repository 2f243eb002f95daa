// Reset synchronizer
module ime_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_n
);

    logic stage1;
    logic stage2;

    // Pass both edges through two flops
    // Neither stage has a clear, so the reset reaches the readies only after a clock edge and never upsets a
    // neighbour in the middle of a cycle.
    always_ff @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // Hand the reset to the tester in test mode
    assign reset_n = test_mode ? rst_n : stage2;

endmodule
