// Reference window cache
module ime_ref_cache (
    input  logic             clk,
    input  logic             reset_n,
    input  logic             scan_en,
    input  logic             port_ready,
    input  logic             port_valid,
    input  logic             port_first,
    output logic             port_keep,
    output logic             port_start,
    output logic             allow,
    input  logic             aligned,
    input  logic             out_valid,
    input  logic             out_start,
    input  logic [127:0]     out_data,
    output logic             out_pop,
    input  logic             search_read,
    input  logic [3:0]       read,
    input  logic [3:0][7:0]  read_address,
    output logic [1:0][7:0]  loaded_rows,
    input  logic [1:0]       release_slot,
    output logic [3:0]       bank_chip_enable,
    output logic [3:0]       bank_write_enable,
    output logic [3:0][7:0]  bank_address,
    output logic [127:0]     bank_write_data
);

    logic       port_open;
    logic       port_begin;
    logic [8:0] port_count;
    logic       port_pointer;
    logic [1:0] busy;
    logic       port_open_next;
    logic [8:0] port_count_next;
    logic       port_pointer_next;
    logic [1:0] busy_next;
    logic       slot_free_next;

    logic       write_pointer;
    logic       write_slot;
    logic [8:0] write_word;
    logic       write_valid;
    logic [1:0] write_bank;
    logic [7:0] write_address;
    logic       write_now;
    logic       load;
    logic       load_slot;
    logic [8:0] load_word;
    logic       data_clk;
    logic [9:0] written [2];
    logic [1:0] release_owed;
    logic [1:0] slot_full;
    logic [1:0] slot_free;

    // Track stripes at the port flop
    // Until the streams are aligned after reset, no stripe opens, so the words that the port takes then are dropped.
    // The first stripe after the alignment starts with the row start, which the port takes only then.
    assign port_begin = port_first & ~port_open & aligned;
    assign port_start = port_begin;
    assign port_keep  = port_open | port_begin;

    always_comb begin
        port_open_next    = port_open;
        port_count_next   = port_count;
        port_pointer_next = port_pointer;
        busy_next         = busy & ~slot_free;
        if (port_valid & port_open) begin
            port_count_next = port_count + 9'd1;
            if (port_count == 9'd511) begin
                port_open_next = 1'b0;
            end
        end else if (port_valid & port_begin) begin
            port_open_next            = 1'b1;
            port_count_next           = 9'd1;
            busy_next[port_pointer]   = 1'b1;
            port_pointer_next         = ~port_pointer;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            port_open    <= 1'b0;
            port_count   <= 9'd0;
            port_pointer <= 1'b0;
            busy         <= 2'b00;
        end else begin
            port_open    <= port_open_next;
            port_count   <= port_count_next;
            port_pointer <= port_pointer_next;
            busy         <= busy_next;
        end
    end

    // Allow the next word unless it may start a stripe without a free slot
    assign slot_free_next = ~busy_next[port_pointer_next];
    assign allow = (port_open_next & ~((port_count_next == 9'd511) & port_ready)) | slot_free_next;

    // Write register in front of the banks, which takes nothing before the alignment
    assign write_now = write_valid & ~search_read;
    assign load      = out_valid & aligned & (~write_valid | write_now);
    assign out_pop   = load;
    assign load_slot = out_start ? write_pointer : write_slot;
    assign load_word = out_start ? 9'd0 : write_word + 9'd1;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_valid   <= 1'b0;
            write_pointer <= 1'b0;
            write_slot    <= 1'b0;
            write_word    <= 9'd0;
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

    // Bank by row and word parity, address by row pair and word pair
    always_ff @(posedge clk) begin
        if (load) begin
            write_bank    <= {load_word[2], load_word[0]};
            write_address <= {load_word[8:3], load_slot, load_word[1]};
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
    for (genvar b = 0; b < 4; b++) begin : g_bank
        assign bank_write_enable[b] = write_now & (write_bank == 2'(b));
        assign bank_chip_enable[b]  = read[b] | bank_write_enable[b];
        assign bank_address[b]      = read[b] ? read_address[b] : write_address;
    end

    // Free a slot once it is released and holds its whole stripe
    // A superblock can end before the last rows of a stripe arrive. Its release then waits
    // for the last word, so that the rest of the stripe still lands in its own slot.
    for (genvar s = 0; s < 2; s++) begin : g_slot
        assign slot_full[s] = written[s][9];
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
                written[s] <= 10'd0;
            end else if (slot_free[s]) begin
                written[s] <= 10'd0;
            end else if (write_now & (write_slot == 1'(s))) begin
                written[s] <= written[s] + 10'd1;
            end
        end

        // Report no rows of the next stripe while the old one is still loading
        assign loaded_rows[s] = release_owed[s] ? 8'd0 : written[s][9:2];
    end

endmodule
