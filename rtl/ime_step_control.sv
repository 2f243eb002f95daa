// Predictor and step control
module ime_step_control #(
    parameter int ROWS_PER_CYCLE = 2
) (
    input  logic                            clk,
    input  logic                            reset_n,
    input  logic                            scan_en,
    input  logic                            header_valid,
    input  logic [7:0]                      header_sb_x,
    input  logic [7:0]                      header_sb_y,
    input  logic [2:0]                      header_row_start,
    input  logic [1:0]                      header_rows,
    input  logic [1:0]                      header_columns,
    input  logic [23:0]                     header_global,
    input  logic [7:0]                      header_scale,
    output logic                            header_pop,
    input  logic                            temporal_valid,
    input  logic [71:0]                     temporal_vectors,
    output logic                            temporal_pop,
    output logic [3:0]                      ref_read,
    output logic [3:0][7:0]                 ref_address,
    input  logic [1:0][7:0]                 ref_loaded_rows,
    output logic [1:0]                      ref_release,
    output logic                            search_read,
    output logic [1:0]                      cur_read,
    output logic [1:0][7:0]                 cur_address,
    input  logic [1:0][6:0]                 cur_rows_written,
    output logic [1:0]                      cur_release,
    output logic                            stage_valid,
    output logic [1:0]                      align_read,
    output logic                            align_issue,
    output logic                            align_swap,
    output logic [3:0]                      align_shift,
    output logic                            align_pair,
    output logic [3:0]                      lane_valid,
    output logic                            lane_first,
    output logic [3:0][ROWS_PER_CYCLE-1:0]  lane_mask,
    input  logic [3:0][15:0]                lane_sad,
    output logic                            line_start,
    output logic [1:0]                      block_row,
    output logic [1:0]                      block_column,
    output logic [9:0]                      frame_column,
    output logic [1:0]                      left_available,
    output logic                            top_available,
    output logic                            line_store,
    output logic [23:0]                     store_vector,
    output logic [15:0]                     store_sad,
    input  logic [23:0]                     left_vector,
    input  logic [23:0]                     top_vector,
    input  logic [23:0]                     top_right_vector,
    input  logic                            neighbours_ready,
    input  logic                            result_free,
    output logic                            result_push,
    output logic [63:0]                     result_word
);

    localparam int RPC         = ROWS_PER_CYCLE;
    localparam int PRED_CYCLES = 16 / RPC;
    localparam int STEP_CYCLES = 18 / RPC;

    localparam int UP    = 0;
    localparam int LEFT  = 1;
    localparam int RIGHT = 2;
    localparam int DOWN  = 3;

    typedef enum logic [1:0] {
        BLOCK_IDLE,
        BLOCK_WAIT,
        BLOCK_RUN,
        BLOCK_DONE
    } block_state_t;

    typedef enum logic [2:0] {
        ISSUE_IDLE,
        ISSUE_PRED,
        ISSUE_STEP,
        ISSUE_LEFT,
        ISSUE_WAIT
    } issue_mode_t;

    // Median of three signed components, from three compares side by side
    function automatic logic [11:0] median3(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
        logic a_below_b;
        logic a_below_c;
        logic b_below_c;
        a_below_b = $signed(a) < $signed(b);
        a_below_c = $signed(a) < $signed(c);
        b_below_c = $signed(b) < $signed(c);
        if (a_below_b != a_below_c) begin
            return a;
        end else if (a_below_b == b_below_c) begin
            return b;
        end else begin
            return c;
        end
    endfunction

    // Window position of a vector component, clamped to 0..112
    function automatic logic [6:0] clamp_window(input logic [11:0] component, input logic [1:0] block);
        logic [12:0] position;
        position = {component[11], component} + 13'd32 + {7'd0, block, 4'd0};
        if (position[12]) begin
            return 7'd0;
        end else if (position[11:0] > 12'd112) begin
            return 7'd112;
        end else begin
            return position[6:0];
        end
    endfunction

    // Pixel shift that brings column x-1 of a candidate to the left edge
    function automatic logic [4:0] shift_of(input logic [3:0] low_x);
        if (low_x == 4'd0) begin
            return 5'd31;
        end else begin
            return {1'b0, low_x - 4'd1};
        end
    endfunction

    // Word swap and pixel shift of a column
    function automatic logic [4:0] column_select(input logic [4:0] low_x);
        logic [4:0] shift;
        shift = shift_of(low_x[3:0]);
        return {low_x[4] ^ shift[4], shift[3:0]};
    endfunction

    // Stage 1 fields of a center column: left pass, word swap and pixel shift
    function automatic logic [5:0] column_fields(input logic [6:0] x);
        return {(x[3:0] == 4'd0) & (x != 7'd0), column_select(x[4:0])};
    endfunction

    // Odd row read first by a step at row y, where row -1 wraps and is never used
    function automatic logic [5:0] odd_base(input logic [6:0] y);
        return y[6:1] - {5'd0, ~y[0]};
    endfunction

    // Points of a step around a center that lie inside the window
    function automatic logic [3:0] window_inside(input logic [6:0] x, input logic [6:0] y);
        return {y < 7'd112, x < 7'd112, x != 7'd0, y != 7'd0};
    endfunction

    // Slots holding the words that a candidate reads
    function automatic logic [1:0] needed_slots(input logic [6:0] x, input logic pred, input logic left, input logic low_slot);
        logic [2:0] word;
        logic       second;
        logic [1:0] slots;
        word                = x[6:4] - {2'd0, left};
        second              = (word != 3'd7) & ~(pred & (x[3:0] == 4'd0));
        slots               = 2'b00;
        slots[low_slot]     = ~word[2];
        slots[~low_slot]    = word[2] | (second & (word == 3'd3));
        return slots;
    endfunction

    // A read waits for a row of a slot that is still loading
    function automatic logic blocked(input logic [1:0] slots, input logic [7:0] last_row, input logic [1:0][7:0] loaded);
        logic [7:0] row;
        row = last_row[7] ? 8'd127 : last_row;
        return (slots[0] & (loaded[0] <= row)) | (slots[1] & (loaded[1] <= row));
    endfunction

    block_state_t block_state;
    issue_mode_t  issue_mode;
    logic [4:0]   issue_count;
    logic [6:0]   pred_x;
    logic [6:0]   pred_y;
    logic [4:0]   pred_select;
    logic [3:0]   pred_slot;
    logic         pred_phase;

    logic         ref_low;
    logic         ref_high;
    logic         ref_next;
    logic         cur_slot;
    logic         cur_next;
    logic         seen_superblock;
    logic         row_searched;
    logic         top_row;
    logic [1:0]   row;
    logic [1:0]   column;
    logic [71:0]  temporal;

    logic         median_ready;
    logic [23:0]  median;
    logic [3:0]   scan_index;
    logic         candidate_ready;
    logic [6:0]   candidate_x;
    logic [6:0]   candidate_y;
    logic [3:0]   candidate_slot;
    logic [6:0]   listed_x [9];
    logic [6:0]   listed_y [9];
    logic [5:0]   listed_fields [9];
    logic [3:0]   listed_inside [9];
    logic [3:0]   listed_count;
    logic [23:0]  raw_vector;
    logic         clamp_go;
    logic         clamp_valid;
    logic [6:0]   clamp_x;
    logic [6:0]   clamp_y;
    logic [6:0]   clamp_store_x;
    logic [6:0]   clamp_store_y;
    logic         check_go;
    logic         scan_duplicate;
    logic         found;
    logic         pred_issue_done;

    logic         superblock_start;
    logic         block_start;
    logic         block_finish;
    logic         superblock_end;
    logic         cur_rows_ready;
    logic         block_ready;

    logic         issuing;
    logic         pred_mode;
    logic         left_mode;
    (* keep *) logic       issue;
    (* keep *) logic [3:0] lane_issue;
    (* keep *) logic       issue_end;
    (* keep *) logic [1:0] cur_issue;
    logic [4:0]   issue_last;
    logic         at_last;
    logic [6:0]   issue_x;
    logic [6:0]   issue_y;
    logic         mode_pred;
    logic         mode_step;
    logic         mode_left;
    logic         left_pass;
    logic [2:0]   word_column;
    logic [3:0]   pixel_shift;
    logic [1:0]   even_pair;
    logic [1:0]   even_column;
    logic [1:0]   odd_column;
    logic [5:0]   even_row;
    logic [5:0]   odd_row;
    logic         stall;
    logic         stall_next;
    logic [1:0]   current_slots;
    logic [1:0]   candidate_slots;
    logic [1:0]   start_slots;
    logic [7:0]   current_row;
    logic [7:0]   following_row;
    logic [7:0]   candidate_row;
    logic         safe_start;
    logic         pred_load;
    logic [3:0]   point_ok;
    logic [3:0]   active;
    logic [3:0][RPC-1:0] mask;

    logic                s1_addr_valid;
    logic                s1_addr_end;
    logic                s1_addr_pred;
    logic [3:0]          s1_addr_slot;
    logic [3:0]          s1_addr_lane_valid;
    logic                s1_addr_first;
    logic [3:0][RPC-1:0] s1_addr_mask;
    logic                s2_read_valid;
    logic                s2_read_end;
    logic                s2_read_pred;
    logic [3:0]          s2_read_slot;
    logic [3:0]          s2_read_lane_valid;
    logic                s2_read_first;
    logic [3:0][RPC-1:0] s2_read_mask;
    logic                s3_align_end;
    logic                s3_align_pred;
    logic [3:0]          s3_align_slot;
    logic                s4_diff_end;
    logic                s4_diff_pred;
    logic [3:0]          s4_diff_slot;
    logic                s5_tree1_end;
    logic                s5_tree1_pred;
    logic [3:0]          s5_tree1_slot;
    logic                s6_tree2_end;
    logic                s6_tree2_pred;
    logic [3:0]          s6_tree2_slot;
    logic                s7_acc_end;
    logic                s7_acc_pred;
    logic [3:0]          s7_acc_slot;

    logic                s8_cmp_valid;
    logic                s8_cmp_pred;
    logic [8:0]          s8_cmp_pick;
    logic [3:0]          s8_cmp_inside;
    logic [3:0]          s8_cmp_slot;
    logic [3:0][3:0]     s8_cmp_slot_x;
    logic [3:0][3:0]     s8_cmp_slot_y;
    logic [3:0][15:0]    s8_cmp_sad;
    logic [3:0]          s8_cmp_better;
    logic [3:0]          s8_cmp_term;
    logic [5:0]          s8_cmp_order;
    logic [2:0][3:0]     s8_cmp_slot_fields;
    logic [1:0][3:0]     s8_cmp_slot_inside;
    logic [5:0]          s8_cmp_left_fields;
    logic [5:0]          s8_cmp_right_fields;
    logic [3:0]          s8_cmp_moved_inside;

    logic [6:0]          s9_center_x;
    logic [6:0]          s9_center_y;
    logic [5:0]          s9_center_fields;
    logic [3:0]          s9_center_inside;
    logic [5:0]          fields_next;
    logic [3:0]          inside_next;
    logic [6:0]          center_next_x;
    logic [6:0]          center_next_y;
    logic [15:0]         s9_center_sad;
    logic                s9_center_term;
    logic [3:0]          s9_center_steps;

    logic [23:0]         threshold;
    logic [2:0]          threshold_count;
    logic [15:0]         zero_sad;
    logic [3:0][23:0]    scaled_sad;
    logic                first_term;
    logic [3:0]          contender;
    logic [3:0]          winner;
    logic                moved;
    logic                winner_term;
    logic [3:0]          steps_next;
    logic [6:0]          winner_x;
    logic [6:0]          winner_y;
    logic [15:0]         winner_sad;
    logic                pred_take;
    logic                pred_last;
    logic                pred_term;
    logic                search_go;
    logic                search_done;

    logic                compare_clk;
    logic                center_clk;
    logic                center_update;
    logic                temporal_clk;
    logic [11:0]         result_x;
    logic [11:0]         result_y;

    // Superblock and block sequence
    assign superblock_start = (block_state == BLOCK_IDLE) & header_valid;
    assign cur_rows_ready   = ({1'b0, row} < (cur_slot ? cur_rows_written[1][6:4] : cur_rows_written[0][6:4]));
    assign block_start      = (block_state == BLOCK_WAIT) & block_ready;
    assign block_finish     = (block_state == BLOCK_DONE) & result_free;
    assign superblock_end   = block_finish & (column == header_columns) & (row == header_rows);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            block_state <= BLOCK_IDLE;
        end else begin
            case (block_state)
                BLOCK_IDLE: begin
                    if (superblock_start) begin
                        block_state <= BLOCK_WAIT;
                    end
                end
                BLOCK_WAIT: begin
                    if (block_start) begin
                        block_state <= BLOCK_RUN;
                    end
                end
                BLOCK_RUN: begin
                    if (search_done) begin
                        block_state <= BLOCK_DONE;
                    end
                end
                default: begin
                    if (superblock_end) begin
                        block_state <= BLOCK_IDLE;
                    end else if (block_finish) begin
                        block_state <= BLOCK_WAIT;
                    end
                end
            endcase
        end
    end

    // Raster order inside the superblock
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            row    <= 2'd0;
            column <= 2'd0;
        end else if (superblock_start) begin
            row    <= 2'd0;
            column <= 2'd0;
        end else if (block_finish) begin
            if (column == header_columns) begin
                column <= 2'd0;
                row    <= row + 2'd1;
            end else begin
                column <= column + 2'd1;
            end
        end
    end

    // Assign stripe slots, two fresh ones at a row start
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ref_low         <= 1'b0;
            ref_high        <= 1'b1;
            ref_next        <= 1'b0;
            cur_slot        <= 1'b0;
            cur_next        <= 1'b0;
            seen_superblock <= 1'b0;
            row_searched    <= 1'b0;
            top_row         <= 1'b0;
        end else if (superblock_start) begin
            if (header_row_start[0]) begin
                ref_low      <= ref_next;
                ref_high     <= ~ref_next;
                top_row      <= row_searched & (header_sb_y != 8'd0);
                row_searched <= 1'b1;
            end else begin
                ref_low  <= ref_high;
                ref_high <= ref_next;
                ref_next <= ~ref_next;
            end
            cur_slot        <= cur_next;
            cur_next        <= ~cur_next;
            seen_superblock <= 1'b1;
        end
    end

    // Release a slot after the last read of the last superblock using it
    always_comb begin
        ref_release = 2'b00;
        cur_release = 2'b00;
        if (superblock_start & header_row_start[0] & seen_superblock) begin
            ref_release[ref_high] = 1'b1;
        end
        if (superblock_end) begin
            ref_release[ref_low] = 1'b1;
            cur_release[cur_slot] = 1'b1;
        end
    end

    // Start a block one cycle after its packet and current rows are in
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            block_ready <= 1'b0;
        end else begin
            block_ready <= (block_state == BLOCK_WAIT) & temporal_valid & cur_rows_ready;
        end
    end

    assign header_pop   = superblock_end;
    assign temporal_pop = block_start;

    ime_clock_gate u_temporal_gate (
        .clk      (clk),
        .enable   (block_start),
        .scan_en  (scan_en),
        .gated_clk(temporal_clk)
    );

    always_ff @(posedge temporal_clk) begin
        temporal <= temporal_vectors;
    end

    // Neighbours for the line buffer
    assign line_start     = block_start;
    assign block_row      = row;
    assign block_column   = column;
    assign frame_column   = {header_sb_x, column};
    assign left_available = {2{column != 2'd0}} | ~header_row_start[2:1];
    assign top_available  = top_row;

    // Median once the neighbours are in
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            median_ready <= 1'b0;
        end else if (block_start) begin
            median_ready <= 1'b0;
        end else begin
            median_ready <= neighbours_ready;
        end
    end

    always_ff @(posedge clk) begin
        median <= {median3(left_vector[23:12], top_vector[23:12], top_right_vector[23:12]),
                   median3(left_vector[11:0], top_vector[11:0], top_right_vector[11:0])};
    end

    // Scan predictors in order, one clamped a cycle
    always_comb begin
        case (scan_index)
            4'd1:    raw_vector = left_vector;
            4'd2:    raw_vector = top_vector;
            4'd3:    raw_vector = top_right_vector;
            4'd4:    raw_vector = median;
            4'd5:    raw_vector = temporal[23:0];
            4'd6:    raw_vector = temporal[47:24];
            4'd7:    raw_vector = temporal[71:48];
            default: raw_vector = header_global;
        endcase
    end

    assign clamp_go = (block_state == BLOCK_RUN) & median_ready & (scan_index != 4'd9) & (~clamp_valid | check_go);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            scan_index  <= 4'd9;
            clamp_valid <= 1'b0;
        end else if (block_start) begin
            scan_index  <= 4'd1;
            clamp_valid <= 1'b0;
        end else if (clamp_go) begin
            scan_index  <= scan_index + 4'd1;
            clamp_valid <= 1'b1;
        end else if (check_go) begin
            clamp_valid <= 1'b0;
        end
    end

    // One copy for the comparisons, one for the stores
    (* keep *) always_ff @(posedge clk) begin
        if (clamp_go) begin
            clamp_x <= clamp_window(raw_vector[11:0], column);
            clamp_y <= clamp_window(raw_vector[23:12], row);
        end
    end

    (* keep *) always_ff @(posedge clk) begin
        if (clamp_go) begin
            clamp_store_x <= clamp_window(raw_vector[11:0], column);
            clamp_store_y <= clamp_window(raw_vector[23:12], row);
        end
    end

    // Skip a predictor equal to one already listed, since that one wins the tie
    always_comb begin
        scan_duplicate = 1'b0;
        for (int i = 0; i < 9; i++) begin
            if ((4'(i) < listed_count) && (listed_x[i] == clamp_x) && (listed_y[i] == clamp_y)) begin
                scan_duplicate = 1'b1;
            end
        end
    end

    assign check_go        = clamp_valid & ~candidate_ready;
    assign found           = check_go & ~scan_duplicate;
    assign pred_issue_done = (scan_index == 4'd9) & ~clamp_valid & ~candidate_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            candidate_ready <= 1'b0;
        end else if (block_start) begin
            candidate_ready <= 1'b0;
        end else if (found) begin
            candidate_ready <= 1'b1;
        end else if (pred_load) begin
            candidate_ready <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (found) begin
            candidate_x    <= clamp_store_x;
            candidate_y    <= clamp_store_y;
            candidate_slot <= listed_count;
        end
    end

    // Predictors found so far, in issue order, the zero vector first
    always_ff @(posedge clk) begin
        if (block_start) begin
            listed_count <= 4'd1;
        end else if (found) begin
            listed_count <= listed_count + 4'd1;
        end
    end

    for (genvar i = 0; i < 9; i++) begin : g_listed
        always_ff @(posedge clk) begin
            if (block_start & (i == 0)) begin
                listed_x[i]      <= 7'd32 + {1'b0, column, 4'd0};
                listed_y[i]      <= 7'd32 + {1'b0, row, 4'd0};
                listed_fields[i] <= column_fields(7'd32 + {1'b0, column, 4'd0});
                listed_inside[i] <= window_inside(7'd32 + {1'b0, column, 4'd0}, 7'd32 + {1'b0, row, 4'd0});
            end else if (found & (listed_count == 4'(i))) begin
                listed_x[i]      <= clamp_store_x;
                listed_y[i]      <= clamp_store_y;
                listed_fields[i] <= column_fields(clamp_store_x);
                listed_inside[i] <= window_inside(clamp_store_x, clamp_store_y);
            end
        end
    end

    // Issue predictors, then steps with an optional left pass
    assign mode_pred = (issue_mode == ISSUE_PRED);
    assign mode_step = (issue_mode == ISSUE_STEP);
    assign mode_left = (issue_mode == ISSUE_LEFT);
    assign issue     = issuing & ~stall;

    // Refill and current-pixel writes use the cycles without search reads
    assign search_read = issue;
    assign pred_load = candidate_ready & (((issue_mode == ISSUE_WAIT) & pred_phase) | (issue & at_last & mode_pred));

    always_comb begin
        if (mode_step) begin
            issue_last = 5'(STEP_CYCLES - 1);
        end else begin
            issue_last = 5'(PRED_CYCLES - 1);
        end
    end

    assign at_last   = (issue_count == issue_last);
    assign left_pass = s9_center_fields[5];
    assign issue_end = issue & at_last & ~(mode_step & left_pass);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            issue_mode  <= ISSUE_IDLE;
            issue_count <= 5'd0;
            pred_phase  <= 1'b0;
        end else if (block_start) begin
            issue_mode  <= ISSUE_PRED;
            issue_count <= 5'd0;
            pred_phase  <= 1'b1;
        end else if (search_done) begin
            issue_mode <= ISSUE_IDLE;
        end else if (search_go) begin
            issue_mode  <= ISSUE_STEP;
            issue_count <= 5'd0;
            pred_phase  <= 1'b0;
        end else if (pred_load & ~issue) begin
            issue_mode  <= ISSUE_PRED;
            issue_count <= 5'd0;
        end else if (issue) begin
            if (!at_last) begin
                issue_count <= issue_count + 5'd1;
            end else if (mode_pred & candidate_ready) begin
                issue_count <= 5'd0;
            end else if (mode_step & left_pass) begin
                issue_mode  <= ISSUE_LEFT;
                issue_count <= 5'd0;
            end else begin
                issue_mode <= ISSUE_WAIT;
            end
        end
    end

    // Copy the mode into flags for the issue, the addresses and the aligner selects, which fan out widely
    (* keep *) always_ff @(posedge clk) begin
        if (!reset_n) begin
            issuing   <= 1'b0;
            pred_mode <= 1'b0;
            left_mode <= 1'b0;
        end else if (block_start) begin
            issuing   <= 1'b1;
            pred_mode <= 1'b1;
            left_mode <= 1'b0;
        end else if (search_done) begin
            issuing   <= 1'b0;
            pred_mode <= 1'b0;
            left_mode <= 1'b0;
        end else if (search_go) begin
            issuing   <= 1'b1;
            pred_mode <= 1'b0;
            left_mode <= 1'b0;
        end else if (pred_load & ~issue) begin
            issuing   <= 1'b1;
            pred_mode <= 1'b1;
            left_mode <= 1'b0;
        end else if (issue & at_last & ~(mode_pred & candidate_ready)) begin
            issuing   <= mode_step & left_pass;
            pred_mode <= 1'b0;
            left_mode <= mode_step & left_pass;
        end
    end

    // Predictor being read
    always_ff @(posedge clk) begin
        if (block_start) begin
            pred_x      <= 7'd32 + {1'b0, column, 4'd0};
            pred_y      <= 7'd32 + {1'b0, row, 4'd0};
            pred_select <= column_select({column[0], 4'd0});
            pred_slot   <= 4'd0;
        end else if (pred_load) begin
            pred_x      <= candidate_x;
            pred_y      <= candidate_y;
            pred_select <= column_select(candidate_x[4:0]);
            pred_slot   <= candidate_slot;
        end
    end

    // Rows and words of this cycle
    assign issue_x     = pred_mode ? pred_x : s9_center_x;
    assign issue_y     = pred_mode ? pred_y : s9_center_y;
    assign word_column = issue_x[6:4] - {2'd0, left_mode};

    // Take the swap and shift kept beside each predictor and center
    // The left pass reads one word further left with a shift of 15, which inverts the swap.
    always_comb begin
        if (left_mode) begin
            pixel_shift = 4'd15;
            align_swap  = ~s9_center_x[4];
        end else if (pred_mode) begin
            pixel_shift = pred_select[3:0];
            align_swap  = pred_select[4];
        end else begin
            pixel_shift = s9_center_fields[3:0];
            align_swap  = s9_center_fields[4];
        end
    end

    // Word pair in each column-parity bank, the window rotated by the low slot
    assign even_pair   = word_column[2:1] + {1'b0, word_column[0]};
    assign even_column = {even_pair[1] ^ ref_low, even_pair[0]};
    assign odd_column  = {word_column[2] ^ ref_low, word_column[1]};

    assign align_issue = issue;
    assign align_shift = pixel_shift;

    // Decide the stall one cycle ahead, for the read that the next cycle offers
    assign current_slots   = needed_slots(issue_x, mode_pred, mode_left, ref_low);
    assign candidate_slots = needed_slots(candidate_x, 1'b1, 1'b0, ref_low);

    // A step starts within one pixel of the old center, so check rows to
    // y + 1 in every slot its words may reach
    always_comb begin
        start_slots           = 2'b00;
        start_slots[ref_low]  = (s9_center_x <= 7'd65);
        start_slots[~ref_low] = (s9_center_x >= 7'd47);
    end

    assign safe_start = ~blocked(start_slots, {1'b0, s9_center_y} + 8'd1, ref_loaded_rows);

    // The first step after the predictors, a block start and a left pass
    // take one cycle to check their first read
    always_comb begin
        if (search_go) begin
            stall_next = s8_cmp_pred | ~safe_start;
        end else if (block_start) begin
            stall_next = 1'b1;
        end else if (pred_load) begin
            stall_next = blocked(candidate_slots, candidate_row, ref_loaded_rows);
        end else if (issue & ~at_last) begin
            stall_next = blocked(current_slots, following_row, ref_loaded_rows);
        end else if (issue) begin
            stall_next = 1'b1;
        end else begin
            stall_next = blocked(current_slots, current_row, ref_loaded_rows);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stall <= 1'b1;
        end else begin
            stall <= stall_next;
        end
    end

    if (RPC == 2) begin : g_two_rows

        logic [5:0] pred_even_row;
        logic [5:0] pred_odd_row;
        logic [5:0] step_even_row;
        logic [5:0] step_odd_row;
        logic [5:0] listed_odd_row [9];
        logic [2:0][3:0] s8_cmp_slot_row;
        logic [5:0] s8_cmp_up_odd_row;
        logic [5:0] s8_cmp_down_odd_row;
        logic [5:0] s8_cmp_still_odd_row;
        logic [5:0] odd_row_next;

        // Row pair of this cycle, one row for each parity
        // Counters hold the rows, so that no adder stands between the center and the bank address. A
        // predictor's counters load with the predictor, and a step's load with the center that starts it.
        always_ff @(posedge clk) begin
            if (block_start) begin
                pred_even_row <= 6'd16 + {1'b0, row, 3'd0};
                pred_odd_row  <= 6'd16 + {1'b0, row, 3'd0};
            end else if (pred_load) begin
                pred_even_row <= candidate_y[6:1] + {5'd0, candidate_y[0]};
                pred_odd_row  <= candidate_y[6:1];
            end else if (issue & pred_mode) begin
                pred_even_row <= pred_even_row + 6'd1;
                pred_odd_row  <= pred_odd_row + 6'd1;
            end
        end

        always_ff @(posedge clk) begin
            if (center_update) begin
                step_even_row <= center_next_y[6:1];
                step_odd_row  <= odd_row_next;
            end else if (issue & at_last & mode_step & left_pass) begin
                step_even_row <= s9_center_y[6:1] + {5'd0, s9_center_y[0]};
                step_odd_row  <= s9_center_y[6:1];
            end else if (issue & ~pred_mode) begin
                step_even_row <= step_even_row + 6'd1;
                step_odd_row  <= step_odd_row + 6'd1;
            end
        end

        assign even_row = pred_mode ? pred_even_row : step_even_row;
        assign odd_row  = pred_mode ? pred_odd_row : step_odd_row;

        // Keep each predictor's first odd row of a step with it
        for (genvar i = 0; i < 9; i++) begin : g_listed_row
            always_ff @(posedge clk) begin
                if (block_start & (i == 0)) begin
                    listed_odd_row[i] <= odd_base(7'd32 + {1'b0, row, 4'd0});
                end else if (found & (listed_count == 4'(i))) begin
                    listed_odd_row[i] <= odd_base(clamp_store_y);
                end
            end
        end

        // Work out the first odd row of every step the compare can start
        for (genvar i = 0; i < 3; i++) begin : g_slot_row
            (* keep *) always_ff @(posedge compare_clk) begin
                s8_cmp_slot_row[i] <= s7_acc_slot;
            end
        end

        always_ff @(posedge compare_clk) begin
            s8_cmp_up_odd_row    <= odd_base(s9_center_y - 7'd1);
            s8_cmp_down_odd_row  <= odd_base(s9_center_y + 7'd1);
            s8_cmp_still_odd_row <= odd_base(s9_center_y);
        end

        always_comb begin
            if (s8_cmp_pick[8]) begin
                odd_row_next[1:0] = listed_odd_row[s8_cmp_slot_row[0]][1:0];
                odd_row_next[3:2] = listed_odd_row[s8_cmp_slot_row[1]][3:2];
                odd_row_next[5:4] = listed_odd_row[s8_cmp_slot_row[2]][5:4];
            end else if (winner[UP]) begin
                odd_row_next = s8_cmp_up_odd_row;
            end else if (winner[DOWN]) begin
                odd_row_next = s8_cmp_down_odd_row;
            end else begin
                odd_row_next = s8_cmp_still_odd_row;
            end
        end

        // Check the counters against the rows of the candidate
        assert property (@(posedge clk) disable iff (!reset_n)
            !issue || ((even_row == issue_y[6:1] + 6'(issue_count) + {5'd0, issue_y[0] & ~mode_step})
                       && (odd_row == issue_y[6:1] + 6'(issue_count) - {5'd0, ~issue_y[0] & mode_step})));

        assign align_pair    = issue_y[0] ^ mode_step ^ mode_left;
        assign align_read    = {2{issue}};
        assign ref_read      = {4{issue}};

        // Lower row of the pair, now, next cycle and for a new predictor
        assign current_row   = {1'b0, issue_y} + {2'd0, issue_count, 1'b0} + {7'd0, ~mode_step};
        assign following_row = current_row + 8'd2;
        assign candidate_row = {1'b0, candidate_y} + 8'd1;

        // Current rows in step with the reference rows
        assign cur_issue[0]   = issue & (mode_left | (issue_count <= 5'd7));
        assign cur_issue[1]   = issue & (mode_left ? (issue_count <= 5'd6) : ((issue_count <= 5'd7) | (mode_step & left_pass & (issue_count == 5'd8))));
        assign cur_address[0] = {cur_slot, row, issue_count[2:0], column};
        assign cur_address[1] = {cur_slot, row, issue_count[2:0] + {2'd0, mode_left}, column};

        logic [1:0] side_mask;
        logic [1:0] right_mask;

        // Rows each point pairs in this cycle, bit 0 for the even reference row
        // The side points pair the lower reference row with the previous current row, so their bits swap
        // when that row is even.
        assign side_mask   = mode_left ? 2'b11 : {issue_count >= 5'd1, issue_count <= 5'd7};
        assign right_mask  = {issue_count >= 5'd1, issue_count <= 5'd7};
        assign mask[UP]    = {2{issue_count <= 5'd7}};
        assign mask[LEFT]  = align_pair ? side_mask : {side_mask[0], side_mask[1]};
        assign mask[RIGHT] = align_pair ? right_mask : {right_mask[0], right_mask[1]};
        assign mask[DOWN]  = {2{issue_count >= 5'd1}};

    end else begin : g_one_row

        logic [7:0] first_row;
        logic [7:0] this_row;
        logic [3:0] cur_row;
        logic       cur_any;

        // One row of this cycle, where row -1 wraps to 255 and is never read
        assign first_row     = {1'b0, issue_y} - {7'd0, mode_step};
        assign this_row      = first_row + {3'd0, issue_count};
        assign even_row      = this_row[6:1];
        assign odd_row       = this_row[6:1];
        assign align_pair    = this_row[0];

        // Row now, next cycle and for a new predictor
        assign current_row   = (this_row == 8'd255) ? 8'd0 : this_row;
        assign following_row = this_row + 8'd1;
        assign candidate_row = {1'b0, candidate_y};
        assign align_read    = {this_row[0], ~this_row[0]} & {2{issue}};
        assign ref_read      = {{2{this_row[0]}}, {2{~this_row[0]}}} & {4{issue}};

        // Current row in step with the reference row
        always_comb begin
            if (mode_left) begin
                cur_row = issue_count[3:0] + 4'd1;
            end else if (issue_count == 5'd17) begin
                cur_row = 4'd0;
            end else begin
                cur_row = issue_count[3:0];
            end
        end

        assign cur_any        = issue & (mode_left ? (issue_count <= 5'd14) : ((issue_count <= 5'd15) | (mode_step & left_pass & (issue_count == 5'd17))));
        assign cur_issue      = {cur_row[0], ~cur_row[0]} & {2{cur_any}};
        assign cur_address[0] = {cur_slot, row, cur_row[3:1], column};
        assign cur_address[1] = {cur_slot, row, cur_row[3:1], column};

        // Row each point pairs in this cycle
        assign mask[UP]    = issue_count <= 5'd15;
        assign mask[LEFT]  = mode_left | ((issue_count >= 5'd1) & (issue_count <= 5'd16));
        assign mask[RIGHT] = (issue_count >= 5'd1) & (issue_count <= 5'd16);
        assign mask[DOWN]  = issue_count >= 5'd2;

    end

    assign ref_address[0] = {even_row, even_column};
    assign ref_address[1] = {even_row, odd_column};
    assign ref_address[2] = {odd_row, even_column};
    assign ref_address[3] = {odd_row, odd_column};

    // Points inside the window, and the lanes that score them
    assign point_ok = s9_center_inside;

    assign active[UP]    = mode_pred | (mode_step & point_ok[UP]);
    assign active[LEFT]  = mode_left | (mode_step & point_ok[LEFT] & ~left_pass);
    assign active[RIGHT] = mode_step & point_ok[RIGHT];
    assign active[DOWN]  = mode_step & point_ok[DOWN];

    // Keep the issue, its end, the current reads and the lanes' next valid bits as nets, so that synthesis
    // gates each valid flop with the released reset last, which reaches it late through a wide tree
    assign lane_issue = active & {4{issue}};
    assign cur_read   = cur_issue;

    // Control beside the data, stages 1 to 7
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s1_addr_valid <= 1'b0;
            s1_addr_end   <= 1'b0;
            s2_read_valid <= 1'b0;
            s2_read_end   <= 1'b0;
            s3_align_end  <= 1'b0;
            s4_diff_end   <= 1'b0;
            s5_tree1_end  <= 1'b0;
            s6_tree2_end  <= 1'b0;
            s7_acc_end    <= 1'b0;
            s1_addr_lane_valid <= 4'd0;
            s2_read_lane_valid <= 4'd0;
        end else begin
            s1_addr_valid      <= issue;
            s1_addr_end        <= issue_end;
            s2_read_valid      <= s1_addr_valid;
            s2_read_end        <= s1_addr_end;
            s3_align_end       <= s2_read_end;
            s4_diff_end        <= s3_align_end;
            s5_tree1_end       <= s4_diff_end;
            s6_tree2_end       <= s5_tree1_end;
            s7_acc_end         <= s6_tree2_end;
            s1_addr_lane_valid <= lane_issue;
            s2_read_lane_valid <= s1_addr_lane_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1_addr_pred  <= mode_pred;
        s1_addr_slot  <= pred_slot;
        s1_addr_first <= (issue_count == 5'd0);
        s1_addr_mask  <= mask;
        s2_read_pred  <= s1_addr_pred;
        s2_read_slot  <= s1_addr_slot;
        s2_read_first <= s1_addr_first;
        s2_read_mask  <= s1_addr_mask;
        s3_align_pred <= s2_read_pred;
        s3_align_slot <= s2_read_slot;
        s4_diff_pred  <= s3_align_pred;
        s4_diff_slot  <= s3_align_slot;
        s5_tree1_pred <= s4_diff_pred;
        s5_tree1_slot <= s4_diff_slot;
        s6_tree2_pred <= s5_tree1_pred;
        s6_tree2_slot <= s5_tree1_slot;
        s7_acc_pred   <= s6_tree2_pred;
        s7_acc_slot   <= s6_tree2_slot;
    end

    assign stage_valid = s2_read_valid;
    assign lane_valid  = s2_read_lane_valid;
    assign lane_first  = s2_read_first;
    assign lane_mask   = s2_read_mask;

    // Compare the points with the center and with each other
    assign first_term = (lane_sad[UP] != 16'd0) & (header_scale > 8'd16);

    for (genvar p = 0; p < 4; p++) begin : g_scaled
        assign scaled_sad[p] = {4'd0, lane_sad[p], 4'd0};
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s8_cmp_valid <= 1'b0;
        end else begin
            s8_cmp_valid <= s7_acc_end;
        end
    end

    ime_clock_gate u_compare_gate (
        .clk      (clk),
        .enable   (s7_acc_end),
        .scan_en  (scan_en),
        .gated_clk(compare_clk)
    );

    // Copies of the kind and slot select the stage 9 fields apart
    for (genvar i = 0; i < 9; i++) begin : g_pick
        (* keep *) always_ff @(posedge compare_clk) begin
            s8_cmp_pick[i] <= s7_acc_pred;
        end
    end

    for (genvar i = 0; i < 4; i++) begin : g_slot
        (* keep *) always_ff @(posedge compare_clk) begin
            s8_cmp_slot_x[i] <= s7_acc_slot;
        end
        (* keep *) always_ff @(posedge compare_clk) begin
            s8_cmp_slot_y[i] <= s7_acc_slot;
        end
    end

    for (genvar i = 0; i < 3; i++) begin : g_slot_fields
        (* keep *) always_ff @(posedge compare_clk) begin
            s8_cmp_slot_fields[i] <= s7_acc_slot;
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_slot_inside
        (* keep *) always_ff @(posedge compare_clk) begin
            s8_cmp_slot_inside[i] <= s7_acc_slot;
        end
    end

    // Work out the stage 1 fields of every center a step can move to
    // A predictor's fields are kept with it in the list.
    always_ff @(posedge compare_clk) begin
        s8_cmp_left_fields         <= column_fields(s9_center_x - 7'd1);
        s8_cmp_right_fields        <= column_fields(s9_center_x + 7'd1);
        s8_cmp_moved_inside[UP]    <= (s9_center_y != 7'd1);
        s8_cmp_moved_inside[LEFT]  <= (s9_center_x != 7'd1);
        s8_cmp_moved_inside[RIGHT] <= (s9_center_x < 7'd111);
        s8_cmp_moved_inside[DOWN]  <= (s9_center_y < 7'd111);
    end

    always_ff @(posedge compare_clk) begin
        s8_cmp_pred     <= s7_acc_pred;
        s8_cmp_inside   <= point_ok;
        s8_cmp_slot     <= s7_acc_slot;
        s8_cmp_sad      <= lane_sad;
        s8_cmp_order[0] <= lane_sad[UP] <= lane_sad[LEFT];
        s8_cmp_order[1] <= lane_sad[UP] <= lane_sad[RIGHT];
        s8_cmp_order[2] <= lane_sad[UP] <= lane_sad[DOWN];
        s8_cmp_order[3] <= lane_sad[LEFT] <= lane_sad[RIGHT];
        s8_cmp_order[4] <= lane_sad[LEFT] <= lane_sad[DOWN];
        s8_cmp_order[5] <= lane_sad[RIGHT] <= lane_sad[DOWN];
        for (int p = 0; p < 4; p++) begin
            s8_cmp_better[p] <= lane_sad[p] < s9_center_sad;
            s8_cmp_term[p]   <= scaled_sad[p] < threshold;
        end
        if (s7_acc_pred & (s7_acc_slot == 4'd0)) begin
            s8_cmp_term[UP] <= first_term;
        end
    end

    // Select the winner in the tie order up, left, right, down
    assign contender = s8_cmp_better & s8_cmp_inside;

    assign winner[UP]    = contender[UP] & (~contender[LEFT] | s8_cmp_order[0]) & (~contender[RIGHT] | s8_cmp_order[1])
                         & (~contender[DOWN] | s8_cmp_order[2]);
    assign winner[LEFT]  = contender[LEFT] & (~contender[UP] | ~s8_cmp_order[0]) & (~contender[RIGHT] | s8_cmp_order[3])
                         & (~contender[DOWN] | s8_cmp_order[4]);
    assign winner[RIGHT] = contender[RIGHT] & (~contender[UP] | ~s8_cmp_order[1]) & (~contender[LEFT] | ~s8_cmp_order[3])
                         & (~contender[DOWN] | s8_cmp_order[5]);
    assign winner[DOWN]  = contender[DOWN] & (~contender[UP] | ~s8_cmp_order[2]) & (~contender[LEFT] | ~s8_cmp_order[4])
                         & (~contender[RIGHT] | ~s8_cmp_order[5]);

    assign moved       = |winner;
    assign winner_term = |(winner & s8_cmp_term);
    assign steps_next  = s9_center_steps + 4'd1;

    always_comb begin
        winner_x   = s9_center_x;
        winner_y   = s9_center_y;
        winner_sad = s8_cmp_sad[DOWN];
        if (winner[UP]) begin
            winner_y   = s9_center_y - 7'd1;
            winner_sad = s8_cmp_sad[UP];
        end else if (winner[LEFT]) begin
            winner_x   = s9_center_x - 7'd1;
            winner_sad = s8_cmp_sad[LEFT];
        end else if (winner[RIGHT]) begin
            winner_x   = s9_center_x + 7'd1;
            winner_sad = s8_cmp_sad[RIGHT];
        end else if (winner[DOWN]) begin
            winner_y   = s9_center_y + 7'd1;
        end
    end

    // A smaller SAD replaces the best predictor, and the first always does
    assign pred_take = (s8_cmp_slot == 4'd0) | s8_cmp_better[UP];
    assign pred_last = pred_issue_done & (s8_cmp_slot == listed_count - 4'd1);
    assign pred_term = pred_take ? s8_cmp_term[UP] : s9_center_term;

    assign search_go   = s8_cmp_valid & (s8_cmp_pred ? (pred_last & ~pred_term)
                                                    : (moved & ~winner_term & (steps_next != 4'd8)));
    assign search_done = s8_cmp_valid & (s8_cmp_pred ? (pred_last & pred_term)
                                                    : (~moved | winner_term | (steps_next == 4'd8)));

    always_ff @(posedge clk) begin
        if (block_start) begin
            s9_center_steps <= 4'd0;
        end else if (s8_cmp_valid & ~s8_cmp_pred) begin
            s9_center_steps <= steps_next;
        end
    end

    // Update on a better predictor or a move
    assign center_update = s8_cmp_valid & (s8_cmp_pred ? pred_take : moved);

    ime_clock_gate u_center_gate (
        .clk      (clk),
        .enable   (center_update),
        .scan_en  (scan_en),
        .gated_clk(center_clk)
    );

    assign center_next_x[1:0] = s8_cmp_pick[0] ? listed_x[s8_cmp_slot_x[0]][1:0] : winner_x[1:0];
    assign center_next_x[3:2] = s8_cmp_pick[0] ? listed_x[s8_cmp_slot_x[1]][3:2] : winner_x[3:2];
    assign center_next_x[5:4] = s8_cmp_pick[1] ? listed_x[s8_cmp_slot_x[2]][5:4] : winner_x[5:4];
    assign center_next_x[6]   = s8_cmp_pick[1] ? listed_x[s8_cmp_slot_x[3]][6] : winner_x[6];
    assign center_next_y[1:0] = s8_cmp_pick[2] ? listed_y[s8_cmp_slot_y[0]][1:0] : winner_y[1:0];
    assign center_next_y[3:2] = s8_cmp_pick[2] ? listed_y[s8_cmp_slot_y[1]][3:2] : winner_y[3:2];
    assign center_next_y[5:4] = s8_cmp_pick[3] ? listed_y[s8_cmp_slot_y[2]][5:4] : winner_y[5:4];
    assign center_next_y[6]   = s8_cmp_pick[3] ? listed_y[s8_cmp_slot_y[3]][6] : winner_y[6];

    always_ff @(posedge center_clk) begin
        s9_center_x         <= center_next_x;
        s9_center_y         <= center_next_y;
        s9_center_sad[7:0]  <= s8_cmp_pick[4] ? s8_cmp_sad[UP][7:0] : winner_sad[7:0];
        s9_center_sad[15:8] <= s8_cmp_pick[5] ? s8_cmp_sad[UP][15:8] : winner_sad[15:8];
        s9_center_term      <= s8_cmp_term[UP];
    end

    // Keep the next step's fields and points inside the window with the center,
    // so that stage 1 only selects them
    always_comb begin
        fields_next = s9_center_fields;
        inside_next = s9_center_inside;
        if (s8_cmp_pick[6]) begin
            fields_next[1:0] = listed_fields[s8_cmp_slot_fields[0]][1:0];
            fields_next[3:2] = listed_fields[s8_cmp_slot_fields[1]][3:2];
            fields_next[5:4] = listed_fields[s8_cmp_slot_fields[2]][5:4];
        end else if (winner[LEFT]) begin
            fields_next = s8_cmp_left_fields;
        end else if (winner[RIGHT]) begin
            fields_next = s8_cmp_right_fields;
        end
        if (s8_cmp_pick[7]) begin
            inside_next[1:0] = listed_inside[s8_cmp_slot_inside[0]][1:0];
            inside_next[3:2] = listed_inside[s8_cmp_slot_inside[1]][3:2];
        end else if (winner[UP]) begin
            inside_next[UP]   = s8_cmp_moved_inside[UP];
            inside_next[DOWN] = 1'b1;
        end else if (winner[LEFT]) begin
            inside_next[LEFT]  = s8_cmp_moved_inside[LEFT];
            inside_next[RIGHT] = 1'b1;
        end else if (winner[RIGHT]) begin
            inside_next[RIGHT] = s8_cmp_moved_inside[RIGHT];
            inside_next[LEFT]  = 1'b1;
        end else if (winner[DOWN]) begin
            inside_next[DOWN] = s8_cmp_moved_inside[DOWN];
            inside_next[UP]   = 1'b1;
        end
    end

    always_ff @(posedge center_clk) begin
        s9_center_fields <= fields_next;
        s9_center_inside <= inside_next;
    end

    // Zero SAD times the scale, two scale bits a cycle
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            threshold_count <= 3'd0;
        end else if (s8_cmp_valid & s8_cmp_pred & (s8_cmp_slot == 4'd0)) begin
            threshold_count <= 3'd4;
        end else if (threshold_count != 3'd0) begin
            threshold_count <= threshold_count - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (s8_cmp_valid & s8_cmp_pred & (s8_cmp_slot == 4'd0)) begin
            zero_sad  <= s8_cmp_sad[UP];
            threshold <= 24'd0;
        end else if (threshold_count != 3'd0) begin
            threshold <= {threshold[21:0], 2'b00}
                       + (header_scale[2 * threshold_count - 1] ? {7'd0, zero_sad, 1'b0} : 24'd0)
                       + (header_scale[2 * threshold_count - 2] ? {8'd0, zero_sad} : 24'd0);
        end
    end

    // Result word and line buffer entry
    assign result_x     = {5'd0, s9_center_x} - {6'd0, column, 4'd0} - 12'd32;
    assign result_y     = {5'd0, s9_center_y} - {6'd0, row, 4'd0} - 12'd32;
    assign result_push  = block_finish;
    assign result_word  = {header_sb_y, header_sb_x, s9_center_steps, row, column, result_y, result_x, s9_center_sad};
    assign line_store   = block_finish;
    assign store_vector = {result_y, result_x};
    assign store_sad    = s9_center_sad;

    // Check the nine-cycle step loop, from the last address of a candidate
    // on the bank pins to its result in the center register
    assert property (@(posedge clk) disable iff (!reset_n)
        !($past(reset_n, 1) && $past(reset_n, 2) && $past(reset_n, 3) && $past(reset_n, 4)
          && $past(reset_n, 5) && $past(reset_n, 6) && $past(reset_n, 7) && $past(reset_n, 8))
        || (s8_cmp_valid == $past(issue_end, 8)));

    // Check the fields kept with the center against the center itself
    assert property (@(posedge clk) disable iff (!reset_n)
        !$past(center_update) || ((s9_center_fields == column_fields(s9_center_x))
                                  && (s9_center_inside == window_inside(s9_center_x, s9_center_y))));

    // Check the flags against the mode
    assert property (@(posedge clk) disable iff (!reset_n)
        (issuing == (mode_pred || mode_step || mode_left)) && (pred_mode == mode_pred) && (left_mode == mode_left));

    // A new center starts the next step in the following cycle
    assert property (@(posedge clk) disable iff (!reset_n)
        !$past(search_go) || (mode_step && (issue_count == 5'd0)));

endmodule
