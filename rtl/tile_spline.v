// Spline evaluation of the atom tile, started when the tile takes its
// coefficient word from coef_q (cycle R). One chain of three Horner steps gives
// the density term in pass one or the pair value P in pass two, and a second
// chain of two steps gives the density derivative g0. Pass two then scales g0
// by S = F'_i + F'_j and adds P to form T at R+7.
module tile_spline (
    input clk,
    input reset_n,
    input scan_en,
    input take,
    input [127:0] coefficient,
    input pass_two,
    input [15:0] fraction,
    input [17:0] triple_fraction,
    input [15:0] lead_coefficient,
    input [23:0] fprime_j,
    input [71:0] delta,
    input [23:0] fprime_i,
    output density_valid,
    output [23:0] density_term,
    output force_valid,
    output [71:0] force_factor,
    output [71:0] force_delta,
    output saturation
);

    // pair valid by cycle after R
    reg [5:1] density_pipe;
    reg [7:1] force_pipe;

    always @(posedge clk) begin
        if (!reset_n) begin
            density_pipe <= 5'd0;
            force_pipe <= 7'd0;
        end
        else begin
            density_pipe <= {density_pipe[4:1], take & ~pass_two};
            force_pipe <= {force_pipe[6:1], take & pass_two};
        end
    end

    wire [5:1] pair_pipe = density_pipe | force_pipe[5:1];

    // coefficient selection
    // lead_coefficient is c3 or p3, selected as the word entered coef_q.
    wire [63:0] spline = pass_two ? coefficient[63:0] : coefficient[127:64];
    wire [15:0] density_c3 = coefficient[127:112];
    wire [15:0] density_c2 = coefficient[111:96];
    wire [15:0] density_c1 = coefficient[95:80];

    // operands held from R+1 to R+4
    wire take_clk;
    reg [15:0] fraction_q;
    reg [24:0] fprime_sum_q;
    reg [71:0] delta_q;
    reg [15:0] spline1_q;
    reg [15:0] spline0_q;
    reg [15:0] density_c1_q;

    clock_gate u_gate_take (
        .clk(clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(take_clk)
    );

    always @(posedge take_clk) begin
        fraction_q <= fraction;
        fprime_sum_q <= {fprime_i[23], fprime_i} + {fprime_j[23], fprime_j};
        delta_q <= delta;
        spline1_q <= spline[31:16];
        spline0_q <= spline[15:0];
        density_c1_q <= density_c1;
    end

    // first steps, R to R+2
    wire derivative_clk;
    wire [23:0] spline_h2;
    wire [23:0] derivative_g1;
    wire spline_saturated1;
    wire derivative_saturated1;

    clock_gate u_gate_derivative (
        .clk(clk),
        .enable(take & pass_two),
        .test_enable(scan_en),
        .gated_clk(derivative_clk)
    );

    horner_step u_spline_step1 (
        .clk(take_clk),
        .value({lead_coefficient, 8'd0}),
        .fraction(fraction),
        .addend({spline[47:32], 8'd0}),
        .result(spline_h2),
        .saturated(spline_saturated1)
    );

    // derivative first step
    // g2 * f = (3 * c3 * 2^6) * f is formed as c3 * (3 * f) * 2^6, which is
    // exact, so no adder stands in front of the product. The product is split
    // at bit 9 of 3f, and bits 8:0 of the low half cannot carry into bit 10.
    wire signed [15:0] c3 = density_c3;
    wire signed [24:0] triple_high = c3 * $signed({1'b0, triple_fraction[17:9]});
    wire signed [24:0] triple_low = c3 * $signed({1'b0, triple_fraction[8:0]});
    reg [24:0] derivative_high_q;
    reg [15:0] derivative_low_q;
    reg [15:0] derivative_c2_q;
    reg [15:0] derivative_fraction_q;

    always @(posedge derivative_clk) begin
        derivative_high_q <= triple_high;
        derivative_low_q <= triple_low[24:9];
        derivative_c2_q <= density_c2;
        derivative_fraction_q <= fraction;
    end

    // sum, halve and saturate
    wire [25:0] derivative_total = {derivative_high_q[24], derivative_high_q}
                                 + {{10{derivative_low_q[15]}}, derivative_low_q}
                                 + {{2{derivative_c2_q[15]}}, derivative_c2_q, 8'd0};

    assign derivative_saturated1 = derivative_total[25] ^ derivative_total[24];
    assign derivative_g1 = derivative_saturated1 ? {derivative_total[25], {23{~derivative_total[25]}}} : derivative_total[24:1];

    wire step1_clk;
    reg [23:0] spline_h2_q;
    reg [23:0] derivative_g1_q;

    clock_gate u_gate_step1 (
        .clk(clk),
        .enable(pair_pipe[1]),
        .test_enable(scan_en),
        .gated_clk(step1_clk)
    );

    always @(posedge step1_clk) begin
        spline_h2_q <= spline_h2;
        derivative_g1_q <= derivative_g1;
    end

    // second steps, R+2 to R+4
    wire spline2_clk;
    wire derivative2_clk;
    wire [23:0] spline_h1;
    wire [23:0] derivative_g0;
    wire spline_saturated2;
    wire derivative_saturated2;

    clock_gate u_gate_spline2 (
        .clk(clk),
        .enable(pair_pipe[2]),
        .test_enable(scan_en),
        .gated_clk(spline2_clk)
    );

    clock_gate u_gate_derivative2 (
        .clk(clk),
        .enable(force_pipe[2]),
        .test_enable(scan_en),
        .gated_clk(derivative2_clk)
    );

    horner_step u_spline_step2 (
        .clk(spline2_clk),
        .value(spline_h2_q),
        .fraction(fraction_q),
        .addend({spline1_q, 8'd0}),
        .result(spline_h1),
        .saturated(spline_saturated2)
    );

    horner_step u_derivative_step2 (
        .clk(derivative2_clk),
        .value(derivative_g1_q),
        .fraction(derivative_fraction_q),
        .addend({{2{density_c1_q[15]}}, density_c1_q, 6'd0}),
        .result(derivative_g0),
        .saturated(derivative_saturated2)
    );

    wire step2_clk;
    reg [23:0] spline_h1_q;
    reg [23:0] derivative_g0_q;

    clock_gate u_gate_step2 (
        .clk(clk),
        .enable(pair_pipe[3]),
        .test_enable(scan_en),
        .gated_clk(step2_clk)
    );

    always @(posedge step2_clk) begin
        spline_h1_q <= spline_h1;
        derivative_g0_q <= derivative_g0;
    end

    // The third step reads its own copy of the fraction, taken from the
    // first while the second step runs, so each copy drives fewer products.
    reg [15:0] last_fraction_q;

    always @(posedge spline2_clk) begin
        last_fraction_q <= fraction_q;
    end

    // third step, R+4 to R+6
    wire spline3_clk;
    wire [23:0] spline_h0;
    wire spline_saturated3;

    clock_gate u_gate_spline3 (
        .clk(clk),
        .enable(pair_pipe[4]),
        .test_enable(scan_en),
        .gated_clk(spline3_clk)
    );

    horner_step u_spline_step3 (
        .clk(spline3_clk),
        .value(spline_h1_q),
        .fraction(last_fraction_q),
        .addend({spline0_q, 8'd0}),
        .result(spline_h0),
        .saturated(spline_saturated3)
    );

    assign density_valid = density_pipe[5];
    assign density_term = spline_h0;

    // scale partial products and force operands, R+5
    wire scale_clk;
    reg [23:0] scale_low_q;
    reg [31:0] scale_middle_q;
    reg [32:0] scale_high_q;
    reg [71:0] force_delta_q;

    clock_gate u_gate_scale (
        .clk(clk),
        .enable(force_pipe[4]),
        .test_enable(scan_en),
        .gated_clk(scale_clk)
    );

    // S * g0 is split into three products of g0 with eight or nine bits of S.
    // Bits 7:0 of the low part cannot carry into bit 8, so they are not kept.
    wire signed [23:0] g0 = derivative_g0_q;
    wire signed [31:0] scale_low = g0 * $signed({1'b0, fprime_sum_q[7:0]});
    wire signed [31:0] scale_middle = g0 * $signed({1'b0, fprime_sum_q[15:8]});
    wire signed [32:0] scale_high = g0 * $signed(fprime_sum_q[24:16]);

    always @(posedge scale_clk) begin
        scale_low_q <= scale_low[31:8];
        scale_middle_q <= scale_middle;
        scale_high_q <= scale_high;
        force_delta_q <= delta_q;
    end

    assign force_delta = force_delta_q;

    // scaled derivative and P, R+6
    wire [40:0] scale_total = {scale_high_q, 8'd0}
                            + {{9{scale_middle_q[31]}}, scale_middle_q}
                            + {{17{scale_low_q[23]}}, scale_low_q};
    wire [25:0] scale_shifted = scale_total[40:15];
    wire scale_saturated = ~((&scale_shifted[25:23]) | ~(|scale_shifted[25:23]));
    wire [23:0] scale_clipped = scale_saturated ? {scale_shifted[25], {23{~scale_shifted[25]}}} : scale_shifted[23:0];

    wire value_clk;
    reg [23:0] pair_value_q;
    reg [23:0] scaled_q;

    clock_gate u_gate_value (
        .clk(clk),
        .enable(force_pipe[5]),
        .test_enable(scan_en),
        .gated_clk(value_clk)
    );

    always @(posedge value_clk) begin
        pair_value_q <= spline_h0;
        scaled_q <= scale_clipped;
    end

    // T, R+7
    wire [24:0] factor_sum = {pair_value_q[23], pair_value_q} + {scaled_q[23], scaled_q};
    wire factor_saturated = factor_sum[24] ^ factor_sum[23];
    wire [23:0] factor_clipped = factor_saturated ? {factor_sum[24], {23{~factor_sum[24]}}} : factor_sum[23:0];

    // T is kept once for each axis, each copy behind its own clock gate so
    // that synthesis does not merge them, to split the load of the products.
    genvar axis;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : g_factor
            wire factor_clk;
            reg [23:0] factor_q;

            clock_gate u_gate_factor (
                .clk(clk),
                .enable(force_pipe[6]),
                .test_enable(scan_en),
                .gated_clk(factor_clk)
            );

            always @(posedge factor_clk) begin
                factor_q <= factor_clipped;
            end

            assign force_factor[24 * axis +: 24] = factor_q;
        end
    endgenerate

    assign force_valid = force_pipe[7];

    // saturation events
    assign saturation = (pair_pipe[1] & spline_saturated1)
                      | (force_pipe[1] & derivative_saturated1)
                      | (pair_pipe[3] & spline_saturated2)
                      | (force_pipe[3] & derivative_saturated2)
                      | (pair_pipe[5] & spline_saturated3)
                      | (force_pipe[5] & scale_saturated)
                      | (force_pipe[6] & factor_saturated);

endmodule
