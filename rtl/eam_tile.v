// Atom tile of the force cluster. The tile owns one atom, passes the record,
// coefficient, request and result buses on one cycle later, and evaluates
// every list candidate against its atom: pass one accumulates the density and
// pass two the three force components. Commands addressed to its column load
// its position and F', and drain one result into the westward result chain.
module eam_tile (
    input clk,
    input rst_n,
    output rst_out_n,
    input rec_in_valid,
    input [127:0] rec_in_data,
    output rec_out_valid,
    output [127:0] rec_out_data,
    input coef_in_valid,
    input [1:0] coef_in_col,
    input [127:0] coef_in_data,
    output coef_out_valid,
    output [1:0] coef_out_col,
    output [127:0] coef_out_data,
    input req_in_valid,
    input [1:0] req_in_col,
    input [6:0] req_in_index,
    output req_out_valid,
    output [1:0] req_out_col,
    output [6:0] req_out_index,
    input res_in_valid,
    input [1:0] res_in_col,
    input [1:0] res_in_kind,
    input res_in_sat,
    input [47:0] res_in_data,
    output res_out_valid,
    output [1:0] res_out_col,
    output [1:0] res_out_kind,
    output res_out_sat,
    output [47:0] res_out_data,
    input [1:0] tile_col,
    input scan_en,
    input [7:0] scan_in,
    output [7:0] scan_out
);

    localparam [2:0] KIND_LIST1 = 3'd0;
    localparam [2:0] KIND_LIST2 = 3'd1;
    localparam [2:0] KIND_OWN = 3'd2;
    localparam [2:0] KIND_FPRIME = 3'd3;
    localparam [2:0] KIND_CONFIG = 3'd5;
    localparam [2:0] KIND_DRAIN = 3'd6;

    assign scan_out = 8'd0;

    // reset
    reg rst_q;

    always @(posedge clk) begin
        rst_q <= rst_n;
    end

    assign rst_out_n = rst_q;

    // record register
    wire record_clk;
    reg rec_q_valid;
    reg [127:0] rec_q;

    clock_gate u_gate_record (
        .clk(clk),
        .enable(rec_in_valid),
        .test_enable(scan_en),
        .gated_clk(record_clk)
    );

    always @(posedge clk) begin
        if (!rst_q)
            rec_q_valid <= 1'b0;
        else
            rec_q_valid <= rec_in_valid;
    end

    always @(posedge record_clk) begin
        rec_q <= rec_in_data;
    end

    assign rec_out_valid = rec_q_valid;
    assign rec_out_data = rec_q;

    // command decode
    wire [2:0] kind = rec_q[127:125];
    wire [1:0] column = rec_q[122:121];
    wire last = rec_q[120];
    wire addressed = rec_q_valid & (column == tile_col);
    wire terminator = column[0] & last;
    wire candidate = rec_q_valid & ((kind == KIND_LIST1) | (kind == KIND_LIST2)) & ~terminator;
    wire own_command = addressed & (kind == KIND_OWN);
    wire fprime_command = addressed & (kind == KIND_FPRIME);
    wire config_command = rec_q_valid & (kind == KIND_CONFIG);
    wire drain_command = addressed & (kind == KIND_DRAIN);

    // own position
    wire position_clk;
    reg [95:0] own_position;

    clock_gate u_gate_position (
        .clk(clk),
        .enable(~rst_q | own_command),
        .test_enable(scan_en),
        .gated_clk(position_clk)
    );

    always @(posedge position_clk) begin
        if (!rst_q)
            own_position <= 96'd0;
        else
            own_position <= rec_q[95:0];
    end

    // configuration
    wire config_clk;
    reg [46:0] cutoff;
    reg [4:0] shift;

    clock_gate u_gate_config (
        .clk(clk),
        .enable(~rst_q | config_command),
        .test_enable(scan_en),
        .gated_clk(config_clk)
    );

    always @(posedge config_clk) begin
        if (!rst_q) begin
            cutoff <= 47'd0;
            shift <= 5'd0;
        end
        else begin
            cutoff <= rec_q[46:0];
            shift <= rec_q[52:48];
        end
    end

    // own F'
    wire fprime_clk;
    reg [23:0] fprime_i;

    clock_gate u_gate_fprime (
        .clk(clk),
        .enable(~rst_q | fprime_command),
        .test_enable(scan_en),
        .gated_clk(fprime_clk)
    );

    always @(posedge fprime_clk) begin
        if (!rst_q)
            fprime_i <= 24'd0;
        else
            fprime_i <= rec_q[119:96];
    end

    // pair front end
    wire pair_valid;
    wire pair_accept;
    wire [6:0] pair_index;
    wire [15:0] pair_fraction;
    wire [71:0] pair_delta;
    wire [23:0] pair_fprime;
    wire pair_pass_two;

    tile_front u_front (
        .clk(clk),
        .reset_n(rst_q),
        .scan_en(scan_en),
        .candidate(candidate),
        .pass_two(kind == KIND_LIST2),
        .position(rec_q[95:0]),
        .fprime(rec_q[119:96]),
        .own_position(own_position),
        .cutoff(cutoff),
        .shift(shift),
        .pair_valid(pair_valid),
        .pair_accept(pair_accept),
        .pair_index(pair_index),
        .pair_fraction(pair_fraction),
        .pair_delta(pair_delta),
        .pair_fprime(pair_fprime),
        .pair_pass_two(pair_pass_two)
    );

    // request wait for columns 0 and 1
    wire request_wait = ~tile_col[1];
    reg wait_slot;
    reg wait_accept;
    reg [6:0] wait_index;

    always @(posedge clk) begin
        if (!rst_q) begin
            wait_slot <= 1'b0;
            wait_accept <= 1'b0;
        end
        else begin
            wait_slot <= pair_valid;
            wait_accept <= pair_accept;
        end
    end

    always @(posedge clk) begin
        wait_index <= pair_index;
    end

    // request register
    // The own slot is chosen from early valid bits only, so the late accept
    // and index pass a single mux. The slot scheme keeps req_in empty then.
    wire direct_slot = ~request_wait & pair_valid;
    wire delayed_slot = request_wait & wait_slot;
    wire own_slot = direct_slot | delayed_slot;
    wire passed_valid = delayed_slot ? wait_accept : req_in_valid;
    wire [6:0] passed_index = delayed_slot ? wait_index : req_in_index;
    reg req_q_valid;
    reg [1:0] req_q_col;
    reg [6:0] req_q_index;

    always @(posedge clk) begin
        if (!rst_q)
            req_q_valid <= 1'b0;
        else
            req_q_valid <= direct_slot ? pair_accept : passed_valid;
    end

    always @(posedge clk) begin
        req_q_col <= own_slot ? tile_col : req_in_col;
        req_q_index <= direct_slot ? pair_index : passed_index;
    end

    assign req_out_valid = req_q_valid;
    assign req_out_col = req_q_col;
    assign req_out_index = req_q_index;

    // operand buffer
    wire buffer_empty;
    wire [112:0] buffer_head;
    wire [17:0] buffer_triple;
    wire take;

    tile_operand_buffer u_buffer (
        .clk(clk),
        .reset_n(rst_q),
        .scan_en(scan_en),
        .write_slot(pair_valid),
        .write_accept(pair_accept),
        .write_data({pair_pass_two, pair_fprime, pair_delta, pair_fraction}),
        .read(take),
        .empty(buffer_empty),
        .head(buffer_head),
        .head_triple(buffer_triple)
    );

    // coefficient register
    wire coefficient_clk;
    reg coef_q_valid;
    reg [1:0] coef_q_col;
    reg [127:0] coef_q;
    reg [15:0] coef_lead_q;

    clock_gate u_gate_coefficient (
        .clk(clk),
        .enable(coef_in_valid),
        .test_enable(scan_en),
        .gated_clk(coefficient_clk)
    );

    always @(posedge clk) begin
        if (!rst_q)
            coef_q_valid <= 1'b0;
        else
            coef_q_valid <= coef_in_valid;
    end

    // The buffer head is settled before its word reaches coef_in, so the
    // leading coefficient of the pass (c3 or p3) is selected on the way in
    // and the first Horner product starts from a register.
    always @(posedge coefficient_clk) begin
        coef_q_col <= coef_in_col;
        coef_q <= coef_in_data;
        coef_lead_q <= buffer_head[112] ? coef_in_data[63:48] : coef_in_data[127:112];
    end

    assign coef_out_valid = coef_q_valid;
    assign coef_out_col = coef_q_col;
    assign coef_out_data = coef_q;

    assign take = coef_q_valid & (coef_q_col == tile_col) & ~buffer_empty;

    // splines
    wire density_valid;
    wire [23:0] density_term;
    wire force_valid;
    wire [71:0] force_factor;
    wire [71:0] force_delta;
    wire spline_saturation;

    tile_spline u_spline (
        .clk(clk),
        .reset_n(rst_q),
        .scan_en(scan_en),
        .take(take),
        .coefficient(coef_q),
        .pass_two(buffer_head[112]),
        .fraction(buffer_head[15:0]),
        .triple_fraction(buffer_triple),
        .lead_coefficient(coef_lead_q),
        .fprime_j(buffer_head[111:88]),
        .delta(buffer_head[87:16]),
        .fprime_i(fprime_i),
        .density_valid(density_valid),
        .density_term(density_term),
        .force_valid(force_valid),
        .force_factor(force_factor),
        .force_delta(force_delta),
        .saturation(spline_saturation)
    );

    // accumulators
    wire [31:0] density;
    wire [143:0] forces;
    wire accumulate_saturation;

    tile_accumulate u_accumulate (
        .clk(clk),
        .reset_n(rst_q),
        .scan_en(scan_en),
        .clear(own_command),
        .density_valid(density_valid),
        .density_term(density_term),
        .force_valid(force_valid),
        .force_factor(force_factor),
        .force_delta(force_delta),
        .density(density),
        .forces(forces),
        .saturation(accumulate_saturation)
    );

    // sticky saturation
    reg saturated;

    always @(posedge clk) begin
        if (!rst_q | own_command)
            saturated <= 1'b0;
        else if (spline_saturation | accumulate_saturation)
            saturated <= 1'b1;
    end

    // result register
    wire [1:0] select = rec_q[1:0];
    reg [47:0] answer;

    always @(*) begin
        case (select)
            2'd0: answer = {{16{density[31]}}, density};
            2'd1: answer = forces[47:0];
            2'd2: answer = forces[95:48];
            default: answer = forces[143:96];
        endcase
    end

    reg res_q_valid;
    reg [1:0] res_q_col;
    reg [1:0] res_q_kind;
    reg res_q_sat;
    reg [47:0] res_q;

    always @(posedge clk) begin
        if (!rst_q)
            res_q_valid <= 1'b0;
        else
            res_q_valid <= drain_command | res_in_valid;
    end

    always @(posedge clk) begin
        res_q_col <= drain_command ? tile_col : res_in_col;
        res_q_kind <= drain_command ? select : res_in_kind;
        res_q_sat <= drain_command ? saturated : res_in_sat;
        res_q <= drain_command ? answer : res_in_data;
    end

    assign res_out_valid = res_q_valid;
    assign res_out_col = res_q_col;
    assign res_out_kind = res_q_kind;
    assign res_out_sat = res_q_sat;
    assign res_out_data = res_q;

endmodule
