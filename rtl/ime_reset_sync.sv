// Reset synchronizer
module ime_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_n
);

    logic stage1;
    logic stage2;

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Hand the reset to the tester in test mode
    assign reset_n = test_mode ? rst_n : stage2;

endmodule
