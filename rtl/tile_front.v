// Pair front end of the atom tile. A candidate in rec_q is turned into three
// 24-bit differences (candidate minus own atom), squared over two stages, and
// in the third stage r squared is summed, tested against the cutoff and shifted into
// the table index and fraction. Only pairs whose differences all fit and that
// are not the tile's own atom travel past the first stage.
module tile_front (
    input clk,
    input reset_n,
    input scan_en,
    input candidate,
    input pass_two,
    input [95:0] position,
    input [23:0] fprime,
    input [95:0] own_position,
    input [46:0] cutoff,
    input [4:0] shift,
    output pair_valid,
    output pair_accept,
    output [6:0] pair_index,
    output [15:0] pair_fraction,
    output [71:0] pair_delta,
    output [23:0] pair_fprime,
    output pair_pass_two
);

    genvar axis;

    // differences and fit
    wire [71:0] delta;
    wire [2:0] fits;
    wire [2:0] same;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : g_difference
            wire [31:0] mine = own_position[32 * axis +: 32];
            wire [31:0] theirs = position[32 * axis +: 32];
            wire [31:0] difference = theirs - mine;
            assign delta[24 * axis +: 24] = difference[23:0];
            assign fits[axis] = (&difference[31:23]) | ~(|difference[31:23]);
            assign same[axis] = theirs == mine;
        end
    endgenerate

    wire eligible = (&fits) & ~(&same);

    // stage 1: differences
    wire stage1_clk;
    reg stage1_valid;
    reg [71:0] stage1_delta;
    reg [23:0] stage1_fprime;
    reg stage1_pass_two;

    clock_gate u_gate_stage1 (
        .clk(clk),
        .enable(candidate),
        .test_enable(scan_en),
        .gated_clk(stage1_clk)
    );

    always @(posedge clk) begin
        if (!reset_n)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= candidate & eligible;
    end

    always @(posedge stage1_clk) begin
        stage1_delta <= delta;
        stage1_fprime <= fprime;
        stage1_pass_two <= pass_two;
    end

    // stage 2: partial squares
    wire stage2_clk;
    reg stage2_valid;
    reg [71:0] stage2_delta;
    reg [23:0] stage2_fprime;
    reg stage2_pass_two;
    reg [287:0] stage2_part;

    clock_gate u_gate_stage2 (
        .clk(clk),
        .enable(stage1_valid),
        .test_enable(scan_en),
        .gated_clk(stage2_clk)
    );

    always @(posedge clk) begin
        if (!reset_n)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid;
    end

    always @(posedge stage2_clk) begin
        stage2_delta <= stage1_delta;
        stage2_fprime <= stage1_fprime;
        stage2_pass_two <= stage1_pass_two;
    end

    // Each square is split into three products of d with eight of its bits,
    // so the first stage has few partial product rows. The second stage has
    // time for the three-input sum.
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : g_partial
            wire signed [23:0] d = stage1_delta[24 * axis +: 24];
            wire signed [31:0] part0 = d * $signed({1'b0, d[7:0]});
            wire signed [31:0] part1 = d * $signed({1'b0, d[15:8]});
            wire signed [31:0] part2 = d * $signed(d[23:16]);

            always @(posedge stage2_clk) begin
                stage2_part[96 * axis +: 32] <= part0;
                stage2_part[96 * axis + 32 +: 32] <= part1;
                stage2_part[96 * axis + 64 +: 32] <= part2;
            end
        end
    endgenerate

    // stage 3: squares
    wire stage3_clk;
    reg stage3_valid;
    reg [71:0] stage3_delta;
    reg [23:0] stage3_fprime;
    reg stage3_pass_two;
    reg [140:0] stage3_square;

    clock_gate u_gate_stage3 (
        .clk(clk),
        .enable(stage2_valid),
        .test_enable(scan_en),
        .gated_clk(stage3_clk)
    );

    always @(posedge clk) begin
        if (!reset_n)
            stage3_valid <= 1'b0;
        else
            stage3_valid <= stage2_valid;
    end

    always @(posedge stage3_clk) begin
        stage3_delta <= stage2_delta;
        stage3_fprime <= stage2_fprime;
        stage3_pass_two <= stage2_pass_two;
    end

    // A square is at most 2^46, so 47 bits hold it.
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : g_square
            wire [31:0] part0 = stage2_part[96 * axis +: 32];
            wire [31:0] part1 = stage2_part[96 * axis + 32 +: 32];
            wire [31:0] part2 = stage2_part[96 * axis + 64 +: 32];
            wire [47:0] square = {{16{part0[31]}}, part0}
                               + {{8{part1[31]}}, part1, 8'd0}
                               + {part2, 16'd0};

            always @(posedge stage3_clk) begin
                stage3_square[47 * axis +: 47] <= square[46:0];
            end
        end
    endgenerate

    // r squared, cutoff test and shift
    wire [46:0] square_x = stage3_square[46:0];
    wire [46:0] square_y = stage3_square[93:47];
    wire [46:0] square_z = stage3_square[140:94];
    wire [47:0] distance = {1'b0, square_x} + {1'b0, square_y} + {1'b0, square_z};
    wire [48:0] margin = {2'b0, square_x} + {2'b0, square_y} + {2'b0, square_z} - {2'b0, cutoff};
    wire [47:0] scaled = distance >> shift;

    assign pair_valid = stage3_valid;
    assign pair_accept = stage3_valid & margin[48];
    assign pair_index = scaled[22:16];
    assign pair_fraction = scaled[15:0];
    assign pair_delta = stage3_delta;
    assign pair_fprime = stage3_fprime;
    assign pair_pass_two = stage3_pass_two;

endmodule
