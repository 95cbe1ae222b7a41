// Embedding evaluator, shared by all atoms of the cluster.
//
// A density is taken in the cycle it reaches its row's result register, and
// its clamped interval index addresses the embedding half of that row's table
// at once. Three Horner steps turn the returned F' coefficients into F', which
// is loaded straight into the row head as an FPRIME command. The pipeline
// takes a new density every cycle.
module spine_embedding (
    input clk,
    input rst_n,
    input density_valid,
    input [3:0] density_atom,
    input [31:0] density_value,
    input [4:0] eshift,
    output [3:0] embed_read,
    output [6:0] embed_index,
    input [255:0] coef_data,
    output fprime_load,
    output [1:0] fprime_row,
    output [3:0] fprime_atom,
    output [23:0] fprime_value,
    output clamp_event,
    output sat_event
);

    // index and fraction, clamped
    wire negative = density_value[31];
    wire [30:0] shifted = density_value[30:0] >> eshift;
    wire above = !negative && shifted[30:23] != 8'd0;
    wire [6:0] index = negative ? 7'd0 : (above ? 7'd127 : shifted[22:16]);
    wire [15:0] fraction = negative ? 16'd0 : (above ? 16'hFFFF : shifted[15:0]);

    assign embed_read = density_valid ? (4'd1 << density_atom[3:2]) : 4'd0;
    assign embed_index = index;
    assign clamp_event = density_valid && above;

    // pipeline, stage n holds the density n cycles after its table access
    reg [7:1] valid_q;
    reg [3:0] atom_q [1:7];
    reg [15:0] fraction_q [1:6];
    reg [15:0] e1_q [3:4];
    reg [15:0] e0_q [3:6];
    reg [23:0] h2_q;
    reg [23:0] h1_q;

    always @(posedge clk) begin
        if (!rst_n)
            valid_q <= 7'd0;
        else
            valid_q <= {valid_q[6:1], density_valid};
    end

    // the row's table word, back in the row-head coefficient register
    wire [63:0] word = coef_data[64 * atom_q[2][3:2] +: 64];
    wire [15:0] e3 = word[63:48];
    wire [15:0] e2 = word[47:32];

    wire [23:0] h2;
    wire [23:0] h1;
    wire [23:0] h0;
    wire saturated_2;
    wire saturated_1;
    wire saturated_0;

    horner_step u_step_first (
        .clk(clk),
        .value({e3, 8'd0}),
        .fraction(fraction_q[2]),
        .addend({e2, 8'd0}),
        .result(h2),
        .saturated(saturated_2)
    );

    horner_step u_step_second (
        .clk(clk),
        .value(h2_q),
        .fraction(fraction_q[4]),
        .addend({e1_q[4], 8'd0}),
        .result(h1),
        .saturated(saturated_1)
    );

    horner_step u_step_third (
        .clk(clk),
        .value(h1_q),
        .fraction(fraction_q[6]),
        .addend({e0_q[6], 8'd0}),
        .result(h0),
        .saturated(saturated_0)
    );

    always @(posedge clk) begin
        atom_q[1] <= density_atom;
        atom_q[2] <= atom_q[1];
        atom_q[3] <= atom_q[2];
        atom_q[4] <= atom_q[3];
        atom_q[5] <= atom_q[4];
        atom_q[6] <= atom_q[5];
        atom_q[7] <= atom_q[6];
        fraction_q[1] <= fraction;
        fraction_q[2] <= fraction_q[1];
        fraction_q[3] <= fraction_q[2];
        fraction_q[4] <= fraction_q[3];
        fraction_q[5] <= fraction_q[4];
        fraction_q[6] <= fraction_q[5];
        e1_q[3] <= word[31:16];
        e1_q[4] <= e1_q[3];
        e0_q[3] <= word[15:0];
        e0_q[4] <= e0_q[3];
        e0_q[5] <= e0_q[4];
        e0_q[6] <= e0_q[5];
        h2_q <= h2;
        h1_q <= h1;
    end

    assign fprime_load = valid_q[7];
    assign fprime_row = atom_q[7][3:2];
    assign fprime_atom = atom_q[7];
    assign fprime_value = h0;

    assign sat_event = (valid_q[3] && saturated_2) || (valid_q[5] && saturated_1) || (valid_q[7] && saturated_0);

endmodule
