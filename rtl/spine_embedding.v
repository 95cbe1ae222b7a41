// Embedding evaluator, shared by all atoms of the cluster.
//
// A density is taken in the cycle it reaches its row's result register, and
// its clamped interval index addresses the embedding half of that row's table
// in the next cycle. The row's read data is kept in the evaluator's own
// register, three Horner steps turn its F' coefficients into F', and the
// registered F' is loaded into the row head as an FPRIME command. The
// pipeline takes a new density every cycle.
module spine_embedding (
    input clk,
    input rst_n,
    input density_valid,
    input [3:0] density_atom,
    input [31:0] density_value,
    input [4:0] eshift,
    output [3:0] embed_read,
    output [6:0] embed_index,
    input [255:0] table_data,
    output fprime_coming,
    output fprime_load_next,
    output [1:0] fprime_row_next,
    output fprime_load,
    output [1:0] fprime_row,
    output [3:0] fprime_atom,
    output reg [23:0] fprime_value,
    output clamp_event,
    output sat_event
);

    // index and fraction, clamped
    wire negative = density_value[31];
    wire [30:0] shifted = density_value[30:0] >> eshift;
    wire above = !negative && shifted[30:23] != 8'd0;
    wire [6:0] index = negative ? 7'd0 : (above ? 7'd127 : shifted[22:16]);
    wire [15:0] fraction = negative ? 16'd0 : (above ? 16'hFFFF : shifted[15:0]);

    // pipeline, stage n holds the density n cycles after it arrived
    reg [9:1] valid_q;
    reg [3:0] atom_q [1:9];
    reg [6:0] index_q;
    reg above_q;
    reg [15:0] fraction_q [1:7];
    reg [63:0] word_q;
    reg [15:0] e1_q [4:5];
    reg [15:0] e0_q [4:7];
    reg [23:0] h2_q;
    reg [23:0] h1_q;
    reg [2:0] saturation_q;

    always @(posedge clk) begin
        if (!rst_n)
            valid_q <= 9'd0;
        else
            valid_q <= {valid_q[8:1], density_valid};
    end

    // The table is read a cycle after the density arrives, from registers,
    // because the shift and clamp leave too little of the cycle for the
    // SRAM's setup.
    assign embed_read = valid_q[1] ? (4'd1 << atom_q[1][3:2]) : 4'd0;
    assign embed_index = index_q;
    assign clamp_event = valid_q[1] && above_q;

    // the row's read data, F' coefficients e3 to e0
    wire [63:0] row_word = table_data[64 * atom_q[2][3:2] +: 64];

    wire [23:0] h2;
    wire [23:0] h1;
    wire [23:0] h0;
    wire saturated_2;
    wire saturated_1;
    wire saturated_0;

    horner_step u_step_first (
        .clk(clk),
        .value({word_q[63:48], 8'd0}),
        .fraction(fraction_q[3]),
        .addend({word_q[47:32], 8'd0}),
        .result(h2),
        .saturated(saturated_2)
    );

    horner_step u_step_second (
        .clk(clk),
        .value(h2_q),
        .fraction(fraction_q[5]),
        .addend({e1_q[5], 8'd0}),
        .result(h1),
        .saturated(saturated_1)
    );

    horner_step u_step_third (
        .clk(clk),
        .value(h1_q),
        .fraction(fraction_q[7]),
        .addend({e0_q[7], 8'd0}),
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
        atom_q[8] <= atom_q[7];
        atom_q[9] <= atom_q[8];
        index_q <= index;
        above_q <= above;
        fraction_q[1] <= fraction;
        fraction_q[2] <= fraction_q[1];
        fraction_q[3] <= fraction_q[2];
        fraction_q[4] <= fraction_q[3];
        fraction_q[5] <= fraction_q[4];
        fraction_q[6] <= fraction_q[5];
        fraction_q[7] <= fraction_q[6];
        word_q <= row_word;
        e1_q[4] <= word_q[31:16];
        e1_q[5] <= e1_q[4];
        e0_q[4] <= word_q[15:0];
        e0_q[5] <= e0_q[4];
        e0_q[6] <= e0_q[5];
        e0_q[7] <= e0_q[6];
        h2_q <= h2;
        h1_q <= h1;
        fprime_value <= h0;
    end

    // F' leaves from its own register, a cycle after the last Horner step.
    assign fprime_load = valid_q[9];
    assign fprime_row = atom_q[9][3:2];
    assign fprime_atom = atom_q[9];
    assign fprime_load_next = valid_q[8];
    assign fprime_row_next = atom_q[8][3:2];

    // Pass two may stream once every FPRIME is counted here. The FPRIME loads
    // into its row head two cycles later, and a candidate read because of the
    // count loads three cycles later at the earliest.
    assign fprime_coming = valid_q[7];

    // saturation of each step, registered
    always @(posedge clk) begin
        if (!rst_n)
            saturation_q <= 3'd0;
        else
            saturation_q <= {valid_q[8] && saturated_0, valid_q[6] && saturated_1, valid_q[4] && saturated_2};
    end

    assign sat_event = saturation_q != 3'd0;

endmodule
