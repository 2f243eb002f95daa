// Integer motion-search engine
module ime_top #(
    parameter int ROWS_PER_CYCLE = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ref_valid,
    output logic         ref_ready,
    input  logic         ref_first,
    input  logic         ref_row_start,
    input  logic [1:0]   ref_row_tag,
    input  logic [127:0] ref_data,
    input  logic         cur_valid,
    output logic         cur_ready,
    input  logic         cur_first,
    input  logic         cur_row_start,
    input  logic [1:0]   cur_row_tag,
    input  logic [127:0] cur_data,
    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [63:0]  cmd_data,
    output logic         result_valid,
    input  logic         result_ready,
    output logic [63:0]  result_data,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int RPC = ROWS_PER_CYCLE;

    localparam int UP    = 0;
    localparam int LEFT  = 1;
    localparam int RIGHT = 2;
    localparam int DOWN  = 3;

    logic                reset_n;

    logic                aligned;
    logic                ref_drop;
    logic                cur_drop;
    logic                cmd_drop;
    logic                ref_peeked;
    logic [1:0]          ref_peeked_tag;
    logic                cur_peeked;
    logic [1:0]          cur_peeked_tag;
    logic                cmd_peeked;
    logic [1:0]          cmd_peeked_tag;
    logic [3:0]          cmd_marks;

    logic                ref_port_ready;
    logic                ref_port_valid;
    logic [128:0]        ref_port_data;
    logic                ref_port_keep;
    logic                ref_port_start;
    logic                ref_allow;
    logic                ref_out_valid;
    logic [128:0]        ref_out_data;
    logic                ref_out_pop;

    logic                cur_port_ready;
    logic                cur_port_valid;
    logic [128:0]        cur_port_data;
    logic                cur_port_keep;
    logic                cur_port_start;
    logic                cur_allow;
    logic                cur_out_valid;
    logic [128:0]        cur_out_data;
    logic                cur_out_pop;

    logic [63:0]         cmd_port_data;
    logic                cmd_port_keep;
    logic                cmd_out_valid;
    logic [63:0]         cmd_out_data;
    logic                cmd_out_pop;

    logic                header_valid;
    logic [7:0]          header_sb_x;
    logic [7:0]          header_sb_y;
    logic [2:0]          header_row_start;
    logic [1:0]          header_rows;
    logic [1:0]          header_columns;
    logic [23:0]         header_global;
    logic [7:0]          header_scale;
    logic [7:0]          header_last_column;
    logic                header_pop;
    logic                temporal_valid;
    logic [71:0]         temporal_vectors;
    logic                temporal_pop;

    logic [3:0]          ref_read;
    logic [3:0][7:0]     ref_address;
    logic [1:0][7:0]     ref_loaded_rows;
    logic [1:0]          ref_release;
    logic                search_read;
    logic [3:0]          ref_chip_enable;
    logic [3:0]          ref_write_enable;
    logic [3:0][7:0]     ref_bank_address;
    logic [127:0]        ref_write_data;
    logic [3:0][127:0]   ref_read_data;

    logic [1:0]          cur_read;
    logic [1:0][7:0]     cur_address;
    logic [1:0][6:0]     cur_rows_written;
    logic [1:0]          cur_release;
    logic                stage_valid;
    logic [2:0][RPC-1:0][127:0] cur_paired;
    logic [1:0]          cur_chip_enable;
    logic [1:0]          cur_write_enable;
    logic [1:0][7:0]     cur_bank_address;
    logic [127:0]        cur_write_data;
    logic [1:0][127:0]   cur_read_data;

    logic [1:0]          align_read;
    logic                align_issue;
    logic                align_swap;
    logic [3:0]          align_shift;
    logic                align_pair;
    logic [143:0]        even_row;
    logic [143:0]        odd_row;
    logic [143:0]        row_a;
    logic [143:0]        row_b;

    logic [3:0]          lane_valid;
    logic                lane_first;
    logic [3:0][RPC-1:0] lane_mask;
    logic [3:0][15:0]    lane_sad;
    logic [RPC-1:0][127:0] lane_ref [4];
    logic [RPC-1:0][127:0] lane_cur [4];

    logic                line_start;
    logic [1:0]          block_row;
    logic [1:0]          block_column;
    logic [9:0]          frame_column;
    logic [1:0]          left_available;
    logic                top_available;
    logic                line_store;
    logic [23:0]         store_vector;
    logic [15:0]         store_sad;
    logic [23:0]         left_vector;
    logic [23:0]         top_vector;
    logic [23:0]         top_right_vector;
    logic                neighbours_ready;
    logic                line_chip_enable;
    logic                line_write_enable;
    logic [7:0]          line_address;
    logic [63:0]         line_write_data;
    logic [63:0]         line_read_data;

    logic                result_free;
    logic                result_push;
    logic [63:0]         result_word;

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

    // Reset
    ime_reset_sync u_reset_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .reset_n  (reset_n)
    );

    // Reference refill port
    ime_stream_in #(
        .WIDTH(129),
        .KEPT (129)
    ) u_stream_ref (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (ref_valid),
        .in_data   ({ref_first, ref_data}),
        .in_marks  ({ref_row_tag, ref_row_start, ref_first}),
        .in_ready  (ref_ready),
        .port_ready(ref_port_ready),
        .port_valid(ref_port_valid),
        .port_data (ref_port_data),
        .port_word ({ref_port_start, ref_port_data[127:0]}),
        .port_keep (ref_port_keep),
        .allow     (ref_allow),
        .aligned   (aligned),
        .drop      (ref_drop),
        .peek_held (ref_peeked),
        .peek_tag  (ref_peeked_tag),
        .out_valid (ref_out_valid),
        .out_data  (ref_out_data),
        .out_pop   (ref_out_pop)
    );

    // Current-pixel port
    ime_stream_in #(
        .WIDTH(129),
        .KEPT (129)
    ) u_stream_cur (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (cur_valid),
        .in_data   ({cur_first, cur_data}),
        .in_marks  ({cur_row_tag, cur_row_start, cur_first}),
        .in_ready  (cur_ready),
        .port_ready(cur_port_ready),
        .port_valid(cur_port_valid),
        .port_data (cur_port_data),
        .port_word ({cur_port_start, cur_port_data[127:0]}),
        .port_keep (cur_port_keep),
        .allow     (cur_allow),
        .aligned   (aligned),
        .drop      (cur_drop),
        .peek_held (cur_peeked),
        .peek_tag  (cur_peeked_tag),
        .out_valid (cur_out_valid),
        .out_data  (cur_out_data),
        .out_pop   (cur_out_pop)
    );

    // Command port
    // A header stands in for the first word of a superblock, and its row start bit for the row-start marker.
    assign cmd_marks = {cmd_data[22:21], cmd_data[16], cmd_data[63:60] == 4'd2};

    ime_stream_in #(
        .WIDTH(64)
    ) u_stream_cmd (
        .clk       (clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (cmd_valid),
        .in_data   (cmd_data),
        .in_marks  (cmd_marks),
        .in_ready  (cmd_ready),
        .port_ready(),
        .port_valid(),
        .port_data (cmd_port_data),
        .port_word (cmd_port_data),
        .port_keep (cmd_port_keep),
        .allow     (1'b1),
        .aligned   (aligned),
        .drop      (cmd_drop),
        .peek_held (cmd_peeked),
        .peek_tag  (cmd_peeked_tag),
        .out_valid (cmd_out_valid),
        .out_data  (cmd_out_data),
        .out_pop   (cmd_out_pop)
    );

    ime_cmd_decoder u_cmd_decoder (
        .clk               (clk),
        .reset_n           (reset_n),
        .port_data         (cmd_port_data),
        .port_keep         (cmd_port_keep),
        .out_valid         (cmd_out_valid),
        .out_data          (cmd_out_data),
        .out_pop           (cmd_out_pop),
        .aligned           (aligned),
        .header_valid      (header_valid),
        .header_sb_x       (header_sb_x),
        .header_sb_y       (header_sb_y),
        .header_row_start  (header_row_start),
        .header_rows       (header_rows),
        .header_columns    (header_columns),
        .header_global     (header_global),
        .header_scale      (header_scale),
        .header_last_column(header_last_column),
        .header_pop        (header_pop),
        .temporal_valid    (temporal_valid),
        .temporal_vectors  (temporal_vectors),
        .temporal_pop      (temporal_pop)
    );

    // Alignment of the three streams after reset
    ime_stream_align u_stream_align (
        .clk           (clk),
        .reset_n       (reset_n),
        .ref_peeked    (ref_peeked),
        .ref_peeked_tag(ref_peeked_tag),
        .cur_peeked    (cur_peeked),
        .cur_peeked_tag(cur_peeked_tag),
        .cmd_peeked    (cmd_peeked),
        .cmd_peeked_tag(cmd_peeked_tag),
        .aligned       (aligned),
        .ref_drop      (ref_drop),
        .cur_drop      (cur_drop),
        .cmd_drop      (cmd_drop)
    );

    // Reference window
    ime_ref_cache u_ref_cache (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .port_ready       (ref_port_ready),
        .port_valid       (ref_port_valid),
        .port_first       (ref_port_data[128]),
        .port_keep        (ref_port_keep),
        .port_start       (ref_port_start),
        .allow            (ref_allow),
        .aligned          (aligned),
        .out_valid        (ref_out_valid),
        .out_start        (ref_out_data[128]),
        .out_data         (ref_out_data[127:0]),
        .out_pop          (ref_out_pop),
        .search_read      (search_read),
        .read             (ref_read),
        .read_address     (ref_address),
        .loaded_rows      (ref_loaded_rows),
        .release_slot     (ref_release),
        .bank_chip_enable (ref_chip_enable),
        .bank_write_enable(ref_write_enable),
        .bank_address     (ref_bank_address),
        .bank_write_data  (ref_write_data)
    );

    ime_sram_256x128 u_ref_ee (
        .clk         (clk),
        .chip_enable (ref_chip_enable[0]),
        .write_enable(ref_write_enable[0]),
        .address     (ref_bank_address[0]),
        .write_data  (ref_write_data),
        .read_data   (ref_read_data[0])
    );

    ime_sram_256x128 u_ref_eo (
        .clk         (clk),
        .chip_enable (ref_chip_enable[1]),
        .write_enable(ref_write_enable[1]),
        .address     (ref_bank_address[1]),
        .write_data  (ref_write_data),
        .read_data   (ref_read_data[1])
    );

    ime_sram_256x128 u_ref_oe (
        .clk         (clk),
        .chip_enable (ref_chip_enable[2]),
        .write_enable(ref_write_enable[2]),
        .address     (ref_bank_address[2]),
        .write_data  (ref_write_data),
        .read_data   (ref_read_data[2])
    );

    ime_sram_256x128 u_ref_oo (
        .clk         (clk),
        .chip_enable (ref_chip_enable[3]),
        .write_enable(ref_write_enable[3]),
        .address     (ref_bank_address[3]),
        .write_data  (ref_write_data),
        .read_data   (ref_read_data[3])
    );

    // Current superblocks
    ime_cur_buffer #(
        .ROWS_PER_CYCLE(RPC)
    ) u_cur_buffer (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .port_ready       (cur_port_ready),
        .port_valid       (cur_port_valid),
        .port_first       (cur_port_data[128]),
        .port_keep        (cur_port_keep),
        .port_start       (cur_port_start),
        .allow            (cur_allow),
        .aligned          (aligned),
        .out_valid        (cur_out_valid),
        .out_start        (cur_out_data[128]),
        .out_data         (cur_out_data[127:0]),
        .out_pop          (cur_out_pop),
        .search_read      (search_read),
        .read             (cur_read),
        .read_address     (cur_address),
        .stage_valid      (stage_valid),
        .pair_select      (align_pair),
        .release_slot     (cur_release),
        .rows_written     (cur_rows_written),
        .row_paired       (cur_paired),
        .bank_chip_enable (cur_chip_enable),
        .bank_write_enable(cur_write_enable),
        .bank_address     (cur_bank_address),
        .bank_write_data  (cur_write_data),
        .bank_read_data   (cur_read_data)
    );

    ime_sram_256x128 u_cur_even (
        .clk         (clk),
        .chip_enable (cur_chip_enable[0]),
        .write_enable(cur_write_enable[0]),
        .address     (cur_bank_address[0]),
        .write_data  (cur_write_data),
        .read_data   (cur_read_data[0])
    );

    ime_sram_256x128 u_cur_odd (
        .clk         (clk),
        .chip_enable (cur_chip_enable[1]),
        .write_enable(cur_write_enable[1]),
        .address     (cur_bank_address[1]),
        .write_data  (cur_write_data),
        .read_data   (cur_read_data[1])
    );

    // Row aligners, one for each row parity
    ime_row_aligner #(
        .ROWS_PER_CYCLE(RPC)
    ) u_aligner_even (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .read       (align_read[0]),
        .issue      (align_issue),
        .word_swap  (align_swap),
        .shift      (align_shift),
        .pair_select(align_pair),
        .even_word  (ref_read_data[0]),
        .odd_word   (ref_read_data[1]),
        .other_row  (odd_row),
        .own_row    (even_row),
        .paired_row (row_a)
    );

    ime_row_aligner #(
        .ROWS_PER_CYCLE(RPC)
    ) u_aligner_odd (
        .clk        (clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .read       (align_read[1]),
        .issue      (align_issue),
        .word_swap  (align_swap),
        .shift      (align_shift),
        .pair_select(align_pair),
        .even_word  (ref_read_data[2]),
        .odd_word   (ref_read_data[3]),
        .other_row  (even_row),
        .own_row    (odd_row),
        .paired_row (row_b)
    );

    // Reference rows of each diamond point
    // With two rows a cycle, pair 0 of every lane takes the even reference row (row_a) and the current
    // buffer pairs the current rows with it.
    if (RPC == 2) begin : g_two_rows
        assign lane_ref[UP]    = {row_b[135:8], row_a[135:8]};
        assign lane_ref[LEFT]  = {row_b[127:0], row_a[127:0]};
        assign lane_ref[RIGHT] = {row_b[143:16], row_a[143:16]};
        assign lane_ref[DOWN]  = {row_b[135:8], row_a[135:8]};
    end else begin : g_one_row
        assign lane_ref[UP]    = row_a[135:8];
        assign lane_ref[LEFT]  = row_a[127:0];
        assign lane_ref[RIGHT] = row_a[143:16];
        assign lane_ref[DOWN]  = row_a[135:8];
    end

    // Current rows of each diamond point
    assign lane_cur[UP]    = cur_paired[0];
    assign lane_cur[LEFT]  = cur_paired[1];
    assign lane_cur[RIGHT] = cur_paired[1];
    assign lane_cur[DOWN]  = cur_paired[2];

    // SAD lanes
    ime_sad_lane #(
        .ROWS_PER_CYCLE(RPC)
    ) u_lane_up (
        .clk      (clk),
        .reset_n  (reset_n),
        .scan_en  (scan_en),
        .valid    (lane_valid[UP]),
        .first    (lane_first),
        .pair_mask(lane_mask[UP]),
        .ref_rows (lane_ref[UP]),
        .cur_rows (lane_cur[UP]),
        .sad      (lane_sad[UP])
    );

    ime_sad_lane #(
        .ROWS_PER_CYCLE(RPC)
    ) u_lane_left (
        .clk      (clk),
        .reset_n  (reset_n),
        .scan_en  (scan_en),
        .valid    (lane_valid[LEFT]),
        .first    (lane_first),
        .pair_mask(lane_mask[LEFT]),
        .ref_rows (lane_ref[LEFT]),
        .cur_rows (lane_cur[LEFT]),
        .sad      (lane_sad[LEFT])
    );

    ime_sad_lane #(
        .ROWS_PER_CYCLE(RPC)
    ) u_lane_right (
        .clk      (clk),
        .reset_n  (reset_n),
        .scan_en  (scan_en),
        .valid    (lane_valid[RIGHT]),
        .first    (lane_first),
        .pair_mask(lane_mask[RIGHT]),
        .ref_rows (lane_ref[RIGHT]),
        .cur_rows (lane_cur[RIGHT]),
        .sad      (lane_sad[RIGHT])
    );

    ime_sad_lane #(
        .ROWS_PER_CYCLE(RPC)
    ) u_lane_down (
        .clk      (clk),
        .reset_n  (reset_n),
        .scan_en  (scan_en),
        .valid    (lane_valid[DOWN]),
        .first    (lane_first),
        .pair_mask(lane_mask[DOWN]),
        .ref_rows (lane_ref[DOWN]),
        .cur_rows (lane_cur[DOWN]),
        .sad      (lane_sad[DOWN])
    );

    // Predictors, candidate sequence and diamond steps
    ime_step_control #(
        .ROWS_PER_CYCLE(RPC)
    ) u_step_control (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .header_valid    (header_valid),
        .header_sb_x     (header_sb_x),
        .header_sb_y     (header_sb_y),
        .header_row_start(header_row_start),
        .header_rows     (header_rows),
        .header_columns  (header_columns),
        .header_global   (header_global),
        .header_scale    (header_scale),
        .header_pop      (header_pop),
        .temporal_valid  (temporal_valid),
        .temporal_vectors(temporal_vectors),
        .temporal_pop    (temporal_pop),
        .ref_read        (ref_read),
        .ref_address     (ref_address),
        .ref_loaded_rows (ref_loaded_rows),
        .ref_release     (ref_release),
        .search_read     (search_read),
        .cur_read        (cur_read),
        .cur_address     (cur_address),
        .cur_rows_written(cur_rows_written),
        .cur_release     (cur_release),
        .stage_valid     (stage_valid),
        .align_read      (align_read),
        .align_issue     (align_issue),
        .align_swap      (align_swap),
        .align_shift     (align_shift),
        .align_pair      (align_pair),
        .lane_valid      (lane_valid),
        .lane_first      (lane_first),
        .lane_mask       (lane_mask),
        .lane_sad        (lane_sad),
        .line_start      (line_start),
        .block_row       (block_row),
        .block_column    (block_column),
        .frame_column    (frame_column),
        .left_available  (left_available),
        .top_available   (top_available),
        .line_store      (line_store),
        .store_vector    (store_vector),
        .store_sad       (store_sad),
        .left_vector     (left_vector),
        .top_vector      (top_vector),
        .top_right_vector(top_right_vector),
        .neighbours_ready(neighbours_ready),
        .result_free     (result_free),
        .result_push     (result_push),
        .result_word     (result_word)
    );

    // Vectors of the rows above
    ime_line_buffer u_line_buffer (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .block_start      (line_start),
        .block_row        (block_row),
        .block_column     (block_column),
        .frame_column     (frame_column),
        .left_available   (left_available),
        .top_available    (top_available),
        .columns          (header_columns),
        .last_column      (header_last_column),
        .store            (line_store),
        .store_vector     (store_vector),
        .store_sad        (store_sad),
        .left_vector      (left_vector),
        .top_vector       (top_vector),
        .top_right_vector (top_right_vector),
        .ready            (neighbours_ready),
        .line_chip_enable (line_chip_enable),
        .line_write_enable(line_write_enable),
        .line_address     (line_address),
        .line_write_data  (line_write_data),
        .line_read_data   (line_read_data)
    );

    ime_sram_256x64 u_line (
        .clk         (clk),
        .chip_enable (line_chip_enable),
        .write_enable(line_write_enable),
        .address     (line_address),
        .write_data  (line_write_data),
        .read_data   (line_read_data)
    );

    // Results
    ime_result_port u_result_port (
        .clk         (clk),
        .reset_n     (reset_n),
        .scan_en     (scan_en),
        .push        (result_push),
        .push_data   (result_word),
        .free        (result_free),
        .result_valid(result_valid),
        .result_ready(result_ready),
        .result_data (result_data)
    );

endmodule
