// Table SRAM port of one row: tile request, then embedding read, then table write.
module spine_table_port (
    input clk,
    input rst_n,
    input scan_en,
    input request_valid,
    input [1:0] request_col,
    input [6:0] request_index,
    input embed_read,
    input [6:0] embed_index,
    input write_request,
    input [7:0] write_index,
    output write_grant,
    output sram_enable,
    output sram_write,
    output [7:0] sram_address,
    input [127:0] sram_read_data,
    output reg coef_valid,
    output reg [1:0] coef_col,
    output reg [127:0] coef_data
);

    assign write_grant = write_request && !request_valid && !embed_read;
    assign sram_enable = request_valid || embed_read || write_request;
    assign sram_write = write_grant;
    assign sram_address = request_valid ? {1'b0, request_index} : (embed_read ? {1'b1, embed_index} : write_index);

    // tile access of the previous cycle
    reg tile_q;
    reg [1:0] col_q;

    always @(posedge clk) begin
        if (!rst_n)
            tile_q <= 1'b0;
        else
            tile_q <= request_valid;
    end

    always @(posedge clk) begin
        col_q <= request_col;
    end

    // The read data of a tile request goes straight into the row-head
    // coefficient register, whose clock is gated. The embedding evaluator
    // keeps its own read data.
    wire coef_clk;

    clock_gate u_gate_coef (
        .clk(clk),
        .enable(tile_q),
        .test_enable(scan_en),
        .gated_clk(coef_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            coef_valid <= 1'b0;
        else
            coef_valid <= tile_q;
    end

    always @(posedge coef_clk) begin
        coef_col <= col_q;
        coef_data <= sram_read_data;
    end

endmodule
