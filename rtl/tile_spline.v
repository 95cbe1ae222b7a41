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
    input [23:0] fprime_j,
    input [71:0] delta,
    input [23:0] fprime_i,
    output density_valid,
    output [23:0] density_term,
    output force_valid,
    output [23:0] force_factor,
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
    wire [63:0] spline = pass_two ? coefficient[63:0] : coefficient[127:64];
    wire [15:0] density_c3 = coefficient[127:112];
    wire [15:0] density_c2 = coefficient[111:96];
    wire [15:0] density_c1 = coefficient[95:80];
    wire [17:0] triple_c3 = {{2{density_c3[15]}}, density_c3} + {density_c3[15], density_c3, 1'b0};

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
        .value({spline[63:48], 8'd0}),
        .fraction(fraction),
        .addend({spline[47:32], 8'd0}),
        .result(spline_h2),
        .saturated(spline_saturated1)
    );

    horner_step u_derivative_step1 (
        .clk(derivative_clk),
        .value({triple_c3, 6'd0}),
        .fraction(fraction),
        .addend({density_c2[15], density_c2, 7'd0}),
        .result(derivative_g1),
        .saturated(derivative_saturated1)
    );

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
        .fraction(fraction_q),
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
        .fraction(fraction_q),
        .addend({spline0_q, 8'd0}),
        .result(spline_h0),
        .saturated(spline_saturated3)
    );

    assign density_valid = density_pipe[5];
    assign density_term = spline_h0;

    // scale partial products and force operands, R+5
    wire scale_clk;
    reg [23:0] scale_low_q;
    reg [36:0] scale_high_q;
    reg [71:0] force_delta_q;

    clock_gate u_gate_scale (
        .clk(clk),
        .enable(force_pipe[4]),
        .test_enable(scan_en),
        .gated_clk(scale_clk)
    );

    // Bits 11:0 of the low half cannot carry into bit 23, so they are not kept.
    wire signed [23:0] g0 = derivative_g0_q;
    wire signed [35:0] scale_low = g0 * $signed({1'b0, fprime_sum_q[11:0]});
    wire signed [36:0] scale_high = g0 * $signed(fprime_sum_q[24:12]);

    always @(posedge scale_clk) begin
        scale_low_q <= scale_low[35:12];
        scale_high_q <= scale_high;
        force_delta_q <= delta_q;
    end

    assign force_delta = force_delta_q;

    // scaled derivative and P, R+6
    wire [37:0] scale_total = {scale_high_q[36], scale_high_q} + {{14{scale_low_q[23]}}, scale_low_q};
    wire [26:0] scale_shifted = scale_total[37:11];
    wire scale_saturated = ~((&scale_shifted[26:23]) | ~(|scale_shifted[26:23]));
    wire [23:0] scale_clipped = scale_saturated ? {scale_shifted[26], {23{~scale_shifted[26]}}} : scale_shifted[23:0];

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

    assign force_valid = force_pipe[7];
    assign force_factor = factor_q;

    // saturation events
    assign saturation = (pair_pipe[1] & spline_saturated1)
                      | (force_pipe[1] & derivative_saturated1)
                      | (pair_pipe[3] & spline_saturated2)
                      | (force_pipe[3] & derivative_saturated2)
                      | (pair_pipe[5] & spline_saturated3)
                      | (force_pipe[5] & scale_saturated)
                      | (force_pipe[6] & factor_saturated);

endmodule
