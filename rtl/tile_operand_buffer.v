// Four-entry operand FIFO for pairs whose table lookup is out. The head entry
// is copied into its own register, with three times its fraction, so the
// first Horner steps read registers instead of the pointer mux. The copy is
// reloaded in the cycle after the read pointer moves or an entry is written.
// It is settled two cycles after either, while the next take comes at least
// four cycles after the last one and after the entry's write.
module tile_operand_buffer (
    input clk,
    input reset_n,
    input scan_en,
    input write_slot,
    input write_accept,
    input [112:0] write_data,
    input read,
    output empty,
    output [112:0] head,
    output [17:0] head_triple
);

    reg [2:0] write_pointer;
    reg [2:0] read_pointer;

    // Every candidate slot writes the entry at the write pointer and only an
    // accepted pair advances it, which keeps the late accept off the clock
    // gates. The entry is free because at most three lookups are out.
    always @(posedge clk) begin
        if (!reset_n)
            write_pointer <= 3'd0;
        else if (write_slot & write_accept)
            write_pointer <= write_pointer + 3'd1;
    end

    always @(posedge clk) begin
        if (!reset_n)
            read_pointer <= 3'd0;
        else if (read)
            read_pointer <= read_pointer + 3'd1;
    end

    assign empty = write_pointer == read_pointer;

    // entries
    wire [451:0] entries;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            localparam [1:0] POSITION = entry;
            wire entry_clk;
            reg [112:0] data_q;

            clock_gate u_gate (
                .clk(clk),
                .enable(write_slot & (write_pointer[1:0] == POSITION)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= write_data;
            end

            assign entries[113 * entry +: 113] = data_q;
        end
    endgenerate

    // head copy
    reg head_load;

    always @(posedge clk) begin
        if (!reset_n)
            head_load <= 1'b0;
        else
            head_load <= read | write_slot;
    end

    wire head_clk;
    reg [112:0] head_q;
    reg [17:0] head_triple_q;
    wire [112:0] selected = entries[113 * read_pointer[1:0] +: 113];

    clock_gate u_gate_head (
        .clk(clk),
        .enable(head_load),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    always @(posedge head_clk) begin
        head_q <= selected;
        head_triple_q <= {2'b0, selected[15:0]} + {1'b0, selected[15:0], 1'b0};
    end

    assign head = head_q;
    assign head_triple = head_triple_q;

endmodule
