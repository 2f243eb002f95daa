// Neighbour vector store
module ime_line_buffer (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        block_start,
    input  logic [1:0]  block_row,
    input  logic [1:0]  block_column,
    input  logic [9:0]  frame_column,
    input  logic [1:0]  left_available,
    input  logic        top_available,
    input  logic [1:0]  columns,
    input  logic [7:0]  last_column,
    input  logic        store,
    input  logic [23:0] store_vector,
    input  logic [15:0] store_sad,
    output logic [23:0] left_vector,
    output logic [23:0] top_vector,
    output logic [23:0] top_right_vector,
    output logic        ready,
    output logic        line_chip_enable,
    output logic        line_write_enable,
    output logic [7:0]  line_address,
    output logic [63:0] line_write_data,
    input  logic [63:0] line_read_data
);

    // Pack these, so that synthesis reads them through muxes on the block row and column rather than
    // as a memory, which adds copies of the read address without names
    logic [3:0][23:0] above;
    logic [3:0][23:0] left_column;
    logic [23:0]      left_entry;
    logic [1:0]  phase;
    logic        first_row;
    logic        top_right_inside;
    logic        top_right_available;
    logic [9:0]  top_right_column;
    logic        read_top;
    logic        read_top_right;
    logic        near_clk;
    logic        far_clk;

    // Block row 0 reads the row above from the SRAM
    assign first_row           = (block_row == 2'd0);
    assign top_right_column    = frame_column + 10'd1;
    assign top_right_inside    = (top_right_column <= {2'b00, last_column});
    assign top_right_available = first_row ? (top_available & top_right_inside) : ({1'b0, block_column} + 3'd1 <= {1'b0, columns});
    assign read_top            = block_start & first_row & top_available;
    assign read_top_right      = (phase == 2'd1) & first_row & top_available & top_right_inside;

    // Read in the first two cycles, write at the result
    assign line_chip_enable  = read_top | read_top_right | line_write_enable;
    assign line_write_enable = store & (block_row == 2'd3);
    assign line_address      = read_top_right ? top_right_column[7:0] : frame_column[7:0];
    assign line_write_data   = {24'd0, store_sad, store_vector};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            phase <= 2'd0;
            ready <= 1'b0;
        end else if (block_start) begin
            phase <= 2'd1;
            ready <= 1'b0;
        end else if (phase == 2'd1) begin
            phase <= 2'd2;
        end else if (phase == 2'd2) begin
            phase <= 2'd0;
            ready <= 1'b1;
        end
    end

    // Select each neighbour or the zero vector
    ime_clock_gate u_near_gate (
        .clk      (clk),
        .enable   (phase == 2'd1),
        .scan_en  (scan_en),
        .gated_clk(near_clk)
    );

    assign left_entry = left_column[block_row];

    always_ff @(posedge near_clk) begin
        if (block_column != 2'd0) begin
            left_vector <= above[block_column - 2'd1];
        end else begin
            left_vector[11:0]  <= left_available[0] ? left_entry[11:0] : 12'd0;
            left_vector[23:12] <= left_available[1] ? left_entry[23:12] : 12'd0;
        end
        if (first_row) begin
            top_vector <= top_available ? line_read_data[23:0] : 24'd0;
        end else begin
            top_vector <= above[block_column];
        end
    end

    ime_clock_gate u_far_gate (
        .clk      (clk),
        .enable   (phase == 2'd2),
        .scan_en  (scan_en),
        .gated_clk(far_clk)
    );

    always_ff @(posedge far_clk) begin
        if (!top_right_available) begin
            top_right_vector <= 24'd0;
        end else if (first_row) begin
            top_right_vector <= line_read_data[23:0];
        end else begin
            top_right_vector <= above[block_column + 2'd1];
        end
    end

    // Keep the row above inside the superblock and column 3 for the next one
    always_ff @(posedge clk) begin
        if (store) begin
            above[block_column] <= store_vector;
            if (block_column == 2'd3) begin
                left_column[block_row] <= store_vector;
            end
        end
    end

endmodule
