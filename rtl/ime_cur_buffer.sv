// Current superblock buffer
module ime_cur_buffer #(
    parameter int ROWS_PER_CYCLE = 2
) (
    input  logic                              clk,
    input  logic                              reset_n,
    input  logic                              scan_en,
    input  logic                              port_ready,
    input  logic                              port_valid,
    input  logic                              port_first,
    output logic                              port_keep,
    output logic                              port_start,
    output logic                              allow,
    input  logic                              aligned,
    input  logic                              out_valid,
    input  logic                              out_start,
    input  logic [127:0]                      out_data,
    output logic                              out_pop,
    input  logic                              search_read,
    input  logic [1:0]                        read,
    input  logic [1:0][7:0]                   read_address,
    input  logic                              stage_valid,
    input  logic                              pair_select,
    input  logic [1:0]                        release_slot,
    output logic [1:0][6:0]                   rows_written,
    output logic [2:0][ROWS_PER_CYCLE-1:0][127:0] row_paired,
    output logic [1:0]                        bank_chip_enable,
    output logic [1:0]                        bank_write_enable,
    output logic [1:0][7:0]                   bank_address,
    output logic [127:0]                      bank_write_data,
    input  logic [1:0][127:0]                 bank_read_data
);

    logic       port_open;
    logic       port_begin;
    logic [7:0] port_count;
    logic       port_pointer;
    logic [1:0] busy;
    logic       port_open_next;
    logic [7:0] port_count_next;
    logic       port_pointer_next;
    logic [1:0] busy_next;
    logic       slot_free_next;

    logic       write_pointer;
    logic       write_slot;
    logic [7:0] write_word;
    logic       write_valid;
    logic       write_bank;
    logic [7:0] write_address;
    logic       write_now;
    logic       load;
    logic       load_slot;
    logic [7:0] load_word;
    logic       data_clk;
    logic [8:0] written [2];
    logic [1:0] release_owed;
    logic [1:0] slot_full;
    logic [1:0] slot_free;

    logic [1:0]                       s1_addr_read;
    logic                             previous_clk;
    logic [ROWS_PER_CYCLE-1:0][127:0] s2_read_row;
    logic [1:0][127:0]                s3_align_row;

    // Track superblocks at the port flop
    // Until the streams are aligned after reset, no superblock opens, so the words that the port takes then are
    // dropped. The first superblock after the alignment starts with the row start, which the port takes only then.
    assign port_begin = port_first & ~port_open & aligned;
    assign port_start = port_begin;
    assign port_keep  = port_open | port_begin;

    always_comb begin
        port_open_next    = port_open;
        port_count_next   = port_count;
        port_pointer_next = port_pointer;
        busy_next         = busy & ~slot_free;
        if (port_valid & port_open) begin
            port_count_next = port_count + 8'd1;
            if (port_count == 8'd255) begin
                port_open_next = 1'b0;
            end
        end else if (port_valid & port_begin) begin
            port_open_next          = 1'b1;
            port_count_next         = 8'd1;
            busy_next[port_pointer] = 1'b1;
            port_pointer_next       = ~port_pointer;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            port_open    <= 1'b0;
            port_count   <= 8'd0;
            port_pointer <= 1'b0;
            busy         <= 2'b00;
        end else begin
            port_open    <= port_open_next;
            port_count   <= port_count_next;
            port_pointer <= port_pointer_next;
            busy         <= busy_next;
        end
    end

    // Allow the next word unless it may start a superblock without a free slot
    assign slot_free_next = ~busy_next[port_pointer_next];
    assign allow = (port_open_next & ~((port_count_next == 8'd255) & port_ready)) | slot_free_next;

    // Write register in front of the banks, which takes nothing before the alignment
    assign write_now = write_valid & ~search_read;
    assign load      = out_valid & aligned & (~write_valid | write_now);
    assign out_pop   = load;
    assign load_slot = out_start ? write_pointer : write_slot;
    assign load_word = out_start ? 8'd0 : write_word + 8'd1;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_valid   <= 1'b0;
            write_pointer <= 1'b0;
            write_slot    <= 1'b0;
            write_word    <= 8'd0;
        end else begin
            write_valid <= load | (write_valid & ~write_now);
            if (load) begin
                write_slot <= load_slot;
                write_word <= load_word;
                if (out_start) begin
                    write_pointer <= ~write_pointer;
                end
            end
        end
    end

    // Bank by row parity, address by slot, row pair and word column
    always_ff @(posedge clk) begin
        if (load) begin
            write_bank    <= load_word[2];
            write_address <= {load_slot, load_word[7:3], load_word[1:0]};
        end
    end

    ime_clock_gate u_data_gate (
        .clk      (clk),
        .enable   (load),
        .scan_en  (scan_en),
        .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        bank_write_data <= out_data;
    end

    // Search reads go first
    for (genvar b = 0; b < 2; b++) begin : g_bank
        assign bank_write_enable[b] = write_now & (write_bank == 1'(b));
        assign bank_chip_enable[b]  = read[b] | bank_write_enable[b];
        assign bank_address[b]      = read[b] ? read_address[b] : write_address;
    end

    // Free a slot once it is released and holds its whole superblock
    // A partial superblock can end before its last rows arrive. Its release then waits
    // for the last word, so that the rest of its pixels still land in its own slot.
    for (genvar s = 0; s < 2; s++) begin : g_slot
        assign slot_full[s] = written[s][8];
        assign slot_free[s] = (release_slot[s] | release_owed[s]) & slot_full[s];

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                release_owed[s] <= 1'b0;
            end else if (slot_free[s]) begin
                release_owed[s] <= 1'b0;
            end else if (release_slot[s]) begin
                release_owed[s] <= 1'b1;
            end
        end

        // Count words written to the slot
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                written[s] <= 9'd0;
            end else if (slot_free[s]) begin
                written[s] <= 9'd0;
            end else if (write_now & (write_slot == 1'(s))) begin
                written[s] <= written[s] + 9'd1;
            end
        end

        // Report no rows of the next superblock while the old one is still loading
        assign rows_written[s] = release_owed[s] ? 7'd0 : written[s][8:2];
    end

    // Remember which bank each read used
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            s1_addr_read <= 2'b00;
        end else begin
            s1_addr_read <= read;
        end
    end

    ime_clock_gate u_previous_gate (
        .clk      (clk),
        .enable   (stage_valid),
        .scan_en  (scan_en),
        .gated_clk(previous_clk)
    );

    if (ROWS_PER_CYCLE == 2) begin : g_two_rows

        logic         even_clk;
        logic         odd_clk;
        logic [127:0] s2_read_row_even;
        logic [127:0] s2_read_row_odd;

        // Current rows, one register for each bank
        ime_clock_gate u_even_gate (
            .clk      (clk),
            .enable   (s1_addr_read[0]),
            .scan_en  (scan_en),
            .gated_clk(even_clk)
        );

        always_ff @(posedge even_clk) begin
            s2_read_row_even <= bank_read_data[0];
        end

        ime_clock_gate u_odd_gate (
            .clk      (clk),
            .enable   (s1_addr_read[1]),
            .scan_en  (scan_en),
            .gated_clk(odd_clk)
        );

        always_ff @(posedge odd_clk) begin
            s2_read_row_odd <= bank_read_data[1];
        end

        assign s2_read_row = {s2_read_row_odd, s2_read_row_even};

        // Delay both rows by one read
        always_ff @(posedge previous_clk) begin
            s3_align_row <= s2_read_row;
        end

        // Each copy of the pairing select drives this many muxes or copies
        localparam int GROUP       = 8;
        localparam int PAIR_COPIES = 3 * 256 / GROUP;
        localparam int SPLIT       = 12;

        logic                   s1_addr_issue;
        logic [PAIR_COPIES/SPLIT-1:0] s1_addr_pair;
        logic                   select_clk;
        logic [PAIR_COPIES-1:0] s2_read_pair;
        logic [2:0][1:0][127:0] even_first;
        logic [2:0][1:0][127:0] odd_first;

        // Pair the current rows with the even and the odd reference row
        // The reference rows reach the lanes in parity order without a mux, so the current rows take the swap
        // for a candidate at an odd row. The up, side and down points use different current rows.
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                s1_addr_issue <= 1'b0;
            end else begin
                s1_addr_issue <= search_read;
            end
        end

        for (genvar i = 0; i < PAIR_COPIES / SPLIT; i++) begin : g_pair_source
            (* keep *) always_ff @(posedge clk) begin
                s1_addr_pair[i] <= pair_select;
            end
        end

        ime_clock_gate u_select_gate (
            .clk      (clk),
            .enable   (s1_addr_issue),
            .scan_en  (scan_en),
            .gated_clk(select_clk)
        );

        for (genvar i = 0; i < PAIR_COPIES; i++) begin : g_pair
            (* keep *) always_ff @(posedge select_clk) begin
                s2_read_pair[i] <= s1_addr_pair[i / SPLIT];
            end
        end

        assign even_first[0] = {s2_read_row_odd, s2_read_row_even};
        assign odd_first[0]  = {s2_read_row_even, s2_read_row_odd};
        assign even_first[1] = {s2_read_row_even, s3_align_row[1]};
        assign odd_first[1]  = {s3_align_row[1], s2_read_row_even};
        assign even_first[2] = {s3_align_row[1], s3_align_row[0]};
        assign odd_first[2]  = {s3_align_row[0], s3_align_row[1]};

        for (genvar k = 0; k < 3; k++) begin : g_kind
            for (genvar i = 0; i < 256; i++) begin : g_mux
                assign row_paired[k][i / 128][i % 128] = s2_read_pair[(256 * k + i) / GROUP]
                                                       ? odd_first[k][i / 128][i % 128] : even_first[k][i / 128][i % 128];
            end
        end

    end else begin : g_one_row

        logic now_clk;

        // Current row from the bank that was read
        ime_clock_gate u_now_gate (
            .clk      (clk),
            .enable   (s1_addr_read[0] | s1_addr_read[1]),
            .scan_en  (scan_en),
            .gated_clk(now_clk)
        );

        always_ff @(posedge now_clk) begin
            s2_read_row[0] <= s1_addr_read[1] ? bank_read_data[1] : bank_read_data[0];
        end

        // Delay the row by one and by two reads
        always_ff @(posedge previous_clk) begin
            s3_align_row[0] <= s2_read_row[0];
            s3_align_row[1] <= s3_align_row[0];
        end

        // Current row of the up, side and down points
        assign row_paired[0][0] = s2_read_row[0];
        assign row_paired[1][0] = s3_align_row[0];
        assign row_paired[2][0] = s3_align_row[1];

    end

endmodule
