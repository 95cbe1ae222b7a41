// Density and force accumulators of the atom tile. The density is kept as a
// carry-save pair, so the term from the last Horner step costs one full adder
// level, and the pair is resolved only for a drain. Each force product T * d
// arrives as three registered 24x8 parts and is added into its 48-bit
// accumulator, which is clamped one cycle later if the sum overflowed.
module tile_accumulate (
    input clk,
    input reset_n,
    input scan_en,
    input clear,
    input density_valid,
    input [23:0] density_term,
    input force_valid,
    input [71:0] force_factor,
    input [71:0] force_delta,
    output [31:0] density,
    output [143:0] forces,
    output saturation
);

    // density
    wire density_clk;
    reg [31:0] density_sum;
    reg [31:0] density_carry;
    wire [31:0] term = {{8{density_term[23]}}, density_term};

    clock_gate u_gate_density (
        .clk(clk),
        .enable(~reset_n | clear | density_valid),
        .test_enable(scan_en),
        .gated_clk(density_clk)
    );

    always @(posedge density_clk) begin
        if (!reset_n | clear) begin
            density_sum <= 32'd0;
            density_carry <= 32'd0;
        end
        else begin
            density_sum <= density_sum ^ density_carry ^ term;
            density_carry <= {(density_sum[30:0] & density_carry[30:0]) | (density_sum[30:0] & term[30:0]) | (density_carry[30:0] & term[30:0]), 1'b0};
        end
    end

    assign density = density_sum + density_carry;

    // force partial products
    wire product_clk;
    reg product_valid;
    reg [287:0] part_q;

    clock_gate u_gate_product (
        .clk(clk),
        .enable(force_valid),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always @(posedge clk) begin
        if (!reset_n)
            product_valid <= 1'b0;
        else
            product_valid <= force_valid;
    end

    // force accumulators
    // An overflowing sum is stored raw with its overflow flag and sign, and
    // replaced by the limit in the next cycle, which is free because pairs are
    // at least four cycles apart. Until then the output applies the clamp, so
    // a drain never sees the raw sum.
    wire force_clk;
    wire [2:0] saturated;
    wire [2:0] overflow;

    clock_gate u_gate_force (
        .clk(clk),
        .enable(~reset_n | clear | product_valid | (|overflow)),
        .test_enable(scan_en),
        .gated_clk(force_clk)
    );

    genvar axis;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : g_axis
            wire signed [23:0] factor = force_factor[24 * axis +: 24];
            wire signed [23:0] d = force_delta[24 * axis +: 24];

            // The products are split in three to keep their stage short, and
            // the accumulator stage takes the third addend.
            wire signed [31:0] low = factor * $signed({1'b0, d[7:0]});
            wire signed [31:0] middle = factor * $signed({1'b0, d[15:8]});
            wire signed [31:0] high = factor * $signed(d[23:16]);

            always @(posedge product_clk) begin
                part_q[96 * axis +: 32] <= low;
                part_q[96 * axis + 32 +: 32] <= middle;
                part_q[96 * axis + 64 +: 32] <= high;
            end

            wire [31:0] low_part = part_q[96 * axis +: 32];
            wire [31:0] middle_part = part_q[96 * axis + 32 +: 32];
            wire [31:0] high_part = part_q[96 * axis + 64 +: 32];
            reg [47:0] sum_q;
            reg overflow_q;
            reg negative_q;
            wire [48:0] total = {sum_q[47], sum_q}
                              + {high_part[31], high_part, 16'd0}
                              + {{9{middle_part[31]}}, middle_part, 8'd0}
                              + {{17{low_part[31]}}, low_part};
            wire [47:0] limit = {negative_q, {47{~negative_q}}};

            assign saturated[axis] = total[48] ^ total[47];
            assign overflow[axis] = overflow_q;

            always @(posedge force_clk) begin
                if (!reset_n | clear) begin
                    sum_q <= 48'd0;
                    overflow_q <= 1'b0;
                end
                else if (overflow_q) begin
                    sum_q <= limit;
                    overflow_q <= 1'b0;
                end
                else if (product_valid) begin
                    sum_q <= total[47:0];
                    overflow_q <= saturated[axis];
                    negative_q <= total[48];
                end
            end

            assign forces[48 * axis +: 48] = overflow_q ? limit : sum_q;
        end
    endgenerate

    assign saturation = product_valid & (|saturated);

endmodule
