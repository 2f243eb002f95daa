// Command stream decoder
module ime_cmd_decoder (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [63:0] port_data,
    output logic        port_keep,
    input  logic        out_valid,
    input  logic [63:0] out_data,
    output logic        out_pop,
    input  logic        aligned,
    output logic        header_valid,
    output logic [7:0]  header_sb_x,
    output logic [7:0]  header_sb_y,
    output logic [2:0]  header_row_start,
    output logic [1:0]  header_rows,
    output logic [1:0]  header_columns,
    output logic [23:0] header_global,
    output logic [7:0]  header_scale,
    output logic [7:0]  header_last_column,
    input  logic        header_pop,
    output logic        temporal_valid,
    output logic [71:0] temporal_vectors,
    input  logic        temporal_pop
);

    localparam logic [3:0] TYPE_CONFIG    = 4'd1;
    localparam logic [3:0] TYPE_HEADER    = 4'd2;
    localparam logic [3:0] TYPE_TEMPORAL1 = 4'd3;
    localparam logic [3:0] TYPE_TEMPORAL2 = 4'd4;

    logic [3:0] port_type;
    logic [3:0] word_type;
    logic       skip;
    logic       take_config;
    logic       take_header;
    logic       take_temporal1;
    logic       take_temporal2;
    logic [7:0] pending_scale;
    logic [7:0] pending_last_column;

    // Keep the words of known types
    assign port_type = port_data[63:60];
    assign port_keep = (port_type == TYPE_CONFIG) | (port_type == TYPE_HEADER) | (port_type == TYPE_TEMPORAL1)
                     | (port_type == TYPE_TEMPORAL2);

    // Until the streams are aligned, configuration words are taken and every other word is dropped
    // The header with row start at which the alignment decides stays with the sender until then.
    assign word_type      = out_data[63:60];
    assign skip           = out_valid & ~aligned & (word_type != TYPE_CONFIG);

    // Take a word when its register is free
    assign take_config    = out_valid & (word_type == TYPE_CONFIG);
    assign take_header    = out_valid & aligned & (word_type == TYPE_HEADER) & ~header_valid;
    assign take_temporal1 = out_valid & aligned & (word_type == TYPE_TEMPORAL1) & ~temporal_valid;
    assign take_temporal2 = out_valid & aligned & (word_type == TYPE_TEMPORAL2) & ~temporal_valid;
    assign out_pop        = take_config | take_header | take_temporal1 | take_temporal2 | skip;

    // Configuration waits in shadow registers for the next header
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending_scale       <= 8'd0;
            pending_last_column <= 8'd255;
        end else if (take_config) begin
            pending_scale       <= out_data[7:0];
            pending_last_column <= out_data[15:8];
        end
    end

    // Superblock header
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            header_valid <= 1'b0;
        end else if (take_header) begin
            header_valid <= 1'b1;
        end else if (header_pop) begin
            header_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take_header) begin
            header_sb_x        <= out_data[7:0];
            header_sb_y        <= out_data[15:8];
            header_rows        <= out_data[18:17];
            header_columns     <= out_data[20:19];
            header_global      <= out_data[55:32];
            header_scale       <= pending_scale;
            header_last_column <= pending_last_column;
        end
    end

    // Copy the row start, once for the slots and once for each left vector component
    for (genvar i = 0; i < 3; i++) begin : g_row_start
        (* keep *) always_ff @(posedge clk) begin
            if (take_header) begin
                header_row_start[i] <= out_data[16];
            end
        end
    end

    // Temporal packet, complete with its second word
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            temporal_valid <= 1'b0;
        end else if (take_temporal2) begin
            temporal_valid <= 1'b1;
        end else if (temporal_pop) begin
            temporal_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take_temporal1) begin
            temporal_vectors[47:0] <= out_data[47:0];
        end
        if (take_temporal2) begin
            temporal_vectors[71:48] <= out_data[23:0];
        end
    end

endmodule
