// One saturating Horner step over two cycles: sat24(((value * fraction) >>> 16) + addend).
module horner_step (
    input clk,
    input [23:0] value,
    input [15:0] fraction,
    input [23:0] addend,
    output [23:0] result,
    output saturated
);

    // product halves
    wire signed [11:0] value_high = value[23:12];
    wire [11:0] value_low = value[11:0];
    wire signed [27:0] high_product = value_high * $signed({1'b0, fraction});
    wire [27:0] low_product = value_low * fraction;

    // Bits 11:0 of the low half cannot carry into bit 16, so they are not kept.
    reg [27:0] high_q;
    reg [15:0] low_q;
    reg [23:0] addend_q;

    always @(posedge clk) begin
        high_q <= high_product;
        low_q <= low_product[27:12];
        addend_q <= addend;
    end

    // sum, shift and saturate
    wire [29:0] total = {{2{high_q[27]}}, high_q} + {14'd0, low_q} + {{2{addend_q[23]}}, addend_q, 4'd0};

    assign saturated = total[28] ^ total[27];
    assign result = saturated ? {total[28], {23{~total[28]}}} : total[27:4];

endmodule
