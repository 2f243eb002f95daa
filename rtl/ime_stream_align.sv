// Stream alignment after reset
module ime_stream_align (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       ref_peeked,
    input  logic [1:0] ref_peeked_tag,
    input  logic       cur_peeked,
    input  logic [1:0] cur_peeked_tag,
    input  logic       cmd_peeked,
    input  logic [1:0] cmd_peeked_tag,
    output logic       aligned,
    output logic       ref_drop,
    output logic       cur_drop,
    output logic       cmd_drop
);

    logic [2:0]      standing;
    logic [2:0][1:0] tag;
    logic [2:0][1:0] position;
    logic [2:0]      lowest;
    logic            compare;
    logic            equal;

    // Read the row start that waits at each port
    // No port takes a row start before the alignment decides, so each stands at the pins.
    assign standing = {cmd_peeked, cur_peeked, ref_peeked};
    assign tag[0]   = ref_peeked_tag;
    assign tag[1]   = cur_peeked_tag;
    assign tag[2]   = cmd_peeked_tag;

    // Compare once every stream stands at a row start and no drop is under way
    // A drop ends its stream's row start only at the end of its cycle, so that cycle compares nothing.
    assign compare = ~aligned & (&standing) & ~(ref_drop | cur_drop | cmd_drop);
    assign equal   = (tag[0] == tag[1]) & (tag[1] == tag[2]);

    // Place each stream against the reference stream
    // The distance modulo 4 is raised by one, so that 3, a row behind, becomes the lowest position.
    for (genvar s = 0; s < 3; s++) begin : g_position
        assign position[s] = tag[s] - tag[0] + 2'd1;
    end

    // Find the streams furthest behind
    for (genvar s = 0; s < 3; s++) begin : g_lowest
        assign lowest[s] = (position[s] <= position[(s + 1) % 3]) & (position[s] <= position[(s + 2) % 3]);
    end

    // Align on equal tags, otherwise drop the rows furthest behind
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            aligned  <= 1'b0;
            ref_drop <= 1'b0;
            cur_drop <= 1'b0;
            cmd_drop <= 1'b0;
        end else begin
            if (compare & equal) begin
                aligned <= 1'b1;
            end
            ref_drop <= compare & ~equal & lowest[0];
            cur_drop <= compare & ~equal & lowest[1];
            cmd_drop <= compare & ~equal & lowest[2];
        end
    end

endmodule
