// Result collection and fabric output.
//
// Each row's result register takes the answers of its tiles. Densities go on
// to the embedding evaluator, and force components are kept per row until the
// row's 120-bit words are sent. A word joins the output order as soon as it
// is full, lower rows first when two fill in the same cycle, and F' records
// wait in their own queue and leave ahead of force words. The stores hold a
// whole step, so a drain never needs room checked and fab_out can stall.
module spine_output #(
    parameter COLUMNS = 4
) (
    input clk,
    input rst_n,
    input scan_en,
    input start_step,
    input [3:0] res_in_valid,
    input [7:0] res_in_col,
    input [7:0] res_in_kind,
    input [3:0] res_in_sat,
    input [191:0] res_in_data,
    output density_valid,
    output [3:0] density_atom,
    output [31:0] density_value,
    output sat_event,
    input own_load,
    input [127:0] own_record,
    input fprime_load,
    input [3:0] fprime_atom,
    input [23:0] fprime_value,
    output fab_out_valid,
    output reg [127:0] fab_out_data,
    input fab_out_ready,
    input port_rst_n,
    output step_end
);

    localparam COMPONENTS = 3 * COLUMNS;
    localparam WORDS = (COLUMNS == 3) ? 4 : 5;
    localparam STORE_BITS = 48 * COMPONENTS;
    localparam PAD_BITS = 120 * WORDS - STORE_BITS;
    localparam ORDER_DEPTH = 4 * WORDS;
    localparam [5:0] STEP_ITEMS = (COLUMNS == 3) ? 6'd28 : 6'd36;
    localparam [2:0] WORD_COUNT = (COLUMNS == 3) ? 3'd4 : 3'd5;
    localparam [2:0] KIND_FPRIME = 3'd3;
    localparam [2:0] KIND_FORCE = 3'd4;

    integer i;
    integer word_index;
    genvar g;
    genvar k;

    // row result registers
    reg [3:0] result_valid;
    reg [7:0] result_col;
    reg [7:0] result_kind;
    reg [3:0] result_sat;
    reg [191:0] result_data;

    always @(posedge clk) begin
        if (!rst_n)
            result_valid <= 4'd0;
        else
            result_valid <= res_in_valid;
    end

    always @(posedge clk) begin
        result_col <= res_in_col;
        result_kind <= res_in_kind;
        result_sat <= res_in_sat;
        result_data <= res_in_data;
    end

    assign sat_event = |(result_valid & result_sat);

    // densities, at most one a cycle
    reg [1:0] density_row;

    always @(*) begin
        density_row = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (result_valid[i] && result_kind[2 * i +: 2] == 2'd0)
                density_row = i[1:0];
        end
    end

    wire [3:0] density_found;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_density
            assign density_found[g] = result_valid[g] && result_kind[2 * g +: 2] == 2'd0;
        end
    endgenerate

    assign density_valid = |density_found;
    assign density_atom = {density_row, result_col[2 * density_row +: 2]};
    assign density_value = result_data[48 * density_row +: 32];

    // own positions and F' values: one gated register per atom slot of a
    // present column (an atom's low two bits are its column); the slots of
    // absent columns hold no register and read 0. The registers are declared
    // in every slot so that a present slot's keep the name g_atom[g].position_q.
    wire [96 * 16 - 1:0] position;
    wire [15:0] position_last;
    wire [24 * 16 - 1:0] fprime_store;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_atom
            reg [96:0] position_q;
            reg [23:0] fprime_q;

            if (g % 4 < COLUMNS) begin : g_present
                wire own_clk;
                wire fprime_clk;

                clock_gate u_gate_own (
                    .clk(clk),
                    .enable(own_load && own_record[124:121] == g),
                    .test_enable(scan_en),
                    .gated_clk(own_clk)
                );

                clock_gate u_gate_fprime (
                    .clk(clk),
                    .enable(fprime_load && fprime_atom == g),
                    .test_enable(scan_en),
                    .gated_clk(fprime_clk)
                );

                always @(posedge own_clk) begin
                    position_q <= {own_record[120], own_record[95:0]};
                end

                always @(posedge fprime_clk) begin
                    fprime_q <= fprime_value;
                end

                assign position[96 * g +: 96] = position_q[95:0];
                assign position_last[g] = position_q[96];
                assign fprime_store[24 * g +: 24] = fprime_q;
            end else begin : g_absent
                assign position[96 * g +: 96] = 96'd0;
                assign position_last[g] = 1'b0;
                assign fprime_store[24 * g +: 24] = 24'd0;
            end
        end
    endgenerate

    // F' records in order of completion
    reg [3:0] fprime_order [0:15];
    reg [3:0] fprime_head;
    reg [3:0] fprime_tail;
    reg [4:0] fprime_count;

    reg out_valid;
    wire out_free = !out_valid || fab_out_ready;
    wire fprime_ready = fprime_count != 5'd0;
    wire load_fprime = out_free && fprime_ready;

    // Both counts are formed ahead of fab_out_ready, which only selects one.
    wire [4:0] fprime_count_kept = fprime_count + {4'd0, fprime_load};
    wire [4:0] fprime_count_taken = fprime_count_kept - 5'd1;

    always @(posedge clk) begin
        if (fprime_load)
            fprime_order[fprime_tail] <= fprime_atom;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fprime_head <= 4'd0;
            fprime_tail <= 4'd0;
            fprime_count <= 5'd0;
        end else begin
            if (fprime_load)
                fprime_tail <= fprime_tail + 4'd1;
            if (load_fprime)
                fprime_head <= fprime_head + 4'd1;
            fprime_count <= load_fprime ? fprime_count_taken : fprime_count_kept;
        end
    end

    // Force components, one gated register each. They load from the result
    // bus at the same edge as the row's result register, so a word is whole
    // in the store in the cycle its last answer sits in the result register.
    wire [4 * STORE_BITS - 1:0] store;
    wire [15:0] incoming [0:3];
    wire [3:0] incoming_index [0:3];
    wire [3:0] force_incoming;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_row
            assign force_incoming[g] = res_in_valid[g] && res_in_kind[2 * g +: 2] != 2'd0;
            assign incoming_index[g] = {res_in_col[2 * g +: 2], 2'd0} - {2'd0, res_in_col[2 * g +: 2]} + {2'd0, res_in_kind[2 * g +: 2]} - 4'd1;
            assign incoming[g] = force_incoming[g] ? (16'd1 << incoming_index[g]) : 16'd0;

            for (k = 0; k < COMPONENTS; k = k + 1) begin : g_component
                wire component_clk;
                reg [47:0] component_q;

                clock_gate u_gate (
                    .clk(clk),
                    .enable(incoming[g][k]),
                    .test_enable(scan_en),
                    .gated_clk(component_clk)
                );

                always @(posedge component_clk) begin
                    component_q <= res_in_data[48 * g +: 48];
                end

                assign store[STORE_BITS * g + 48 * k +: 48] = component_q;
            end
        end
    endgenerate

    // full words
    reg [11:0] seen [0:3];
    reg [2:0] filled [0:3];
    reg [2:0] sent [0:3];
    reg [3:0] word_done;
    reg [11:0] word_mask;

    // components that share bits with a word
    function [11:0] components_of;
        input [2:0] word;
        integer n;
        integer first;
        begin
            components_of = 12'd0;
            first = 120 * {29'd0, word};
            for (n = 0; n < COMPONENTS; n = n + 1) begin
                if (48 * n < first + 120 && 48 * n + 48 > first)
                    components_of[n] = 1'b1;
            end
        end
    endfunction

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            word_mask = components_of(filled[i]);
            word_done[i] = filled[i] < WORD_COUNT && (seen[i] & word_mask) == word_mask;
        end
    end

    // output order of full words, this cycle's completions after the queued ones
    reg [1:0] order [0:ORDER_DEPTH - 1];
    reg [4:0] order_count;
    reg [1:0] push_row [0:3];
    reg [2:0] push_count;
    reg [1:0] head_row;
    reg [4:0] source;
    reg [4:0] offset;
    reg [1:0] order_kept [0:ORDER_DEPTH - 1];
    reg [1:0] order_taken [0:ORDER_DEPTH - 1];
    reg [1:0] order_next [0:ORDER_DEPTH - 1];

    always @(*) begin
        push_count = 3'd0;
        for (i = 0; i < 4; i = i + 1) begin
            push_row[i] = 2'd0;
        end
        for (i = 0; i < 4; i = i + 1) begin
            if (word_done[i]) begin
                push_row[push_count[1:0]] = i[1:0];
                push_count = push_count + 3'd1;
            end
        end
        head_row = (order_count != 5'd0) ? order[0] : push_row[0];
    end

    wire force_ready = order_count != 5'd0 || push_count != 3'd0;
    wire load_force = out_free && !fprime_ready && force_ready;
    wire [4:0] order_count_kept = order_count + {2'd0, push_count};
    wire [4:0] order_count_taken = order_count_kept - 5'd1;

    // The order after a load and without one are both formed ahead of
    // fab_out_ready, which arrives late and only selects between them.
    always @(*) begin
        for (i = 0; i < ORDER_DEPTH; i = i + 1) begin
            source = i[4:0];
            offset = source - order_count;
            if (source < order_count)
                order_kept[i] = order[source];
            else if (offset < 5'd4)
                order_kept[i] = push_row[offset[1:0]];
            else
                order_kept[i] = 2'd0;

            source = i[4:0] + 5'd1;
            offset = source - order_count;
            if (source < order_count)
                order_taken[i] = order[source];
            else if (offset < 5'd4)
                order_taken[i] = push_row[offset[1:0]];
            else
                order_taken[i] = 2'd0;

            order_next[i] = load_force ? order_taken[i] : order_kept[i];
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < ORDER_DEPTH; i = i + 1) begin
            order[i] <= order_next[i];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            order_count <= 5'd0;
            for (i = 0; i < 4; i = i + 1) begin
                seen[i] <= 12'd0;
                filled[i] <= 3'd0;
                sent[i] <= 3'd0;
            end
        end else begin
            order_count <= load_force ? order_count_taken : order_count_kept;
            for (i = 0; i < 4; i = i + 1) begin
                if (start_step)
                    seen[i] <= 12'd0;
                else
                    seen[i] <= seen[i] | incoming[i][11:0];
                if (start_step)
                    filled[i] <= 3'd0;
                else if (word_done[i])
                    filled[i] <= filled[i] + 3'd1;
                if (start_step)
                    sent[i] <= 3'd0;
                else if (load_force && head_row == i[1:0])
                    sent[i] <= sent[i] + 3'd1;
            end
        end
    end

    // Every row's next word is picked from registers, and the head row only
    // chooses among the four, because it settles late in the cycle.
    reg [119:0] row_payload [0:3];
    reg [120 * WORDS - 1:0] row_bits;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            row_bits = {{PAD_BITS{1'b0}}, store[STORE_BITS * i +: STORE_BITS]};
            row_payload[i] = row_bits[119:0];
            for (word_index = 1; word_index < WORDS; word_index = word_index + 1) begin
                if (sent[i] == word_index[2:0])
                    row_payload[i] = row_bits[120 * word_index +: 120];
            end
        end
    end

    wire [2:0] head_word = sent[head_row];
    wire [119:0] head_payload = row_payload[head_row];

    // fab_out register, its valid gated at once by the reset port, whose
    // assertion is synchronous to clk while the router runs
    wire [3:0] out_atom = fprime_order[fprime_head];
    wire [127:0] fprime_record = {KIND_FPRIME, out_atom, position_last[out_atom], fprime_store[24 * out_atom +: 24], position[96 * out_atom +: 96]};
    wire [127:0] force_record = {KIND_FORCE, head_row, head_word, head_payload};

    assign fab_out_valid = out_valid && port_rst_n;

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (out_free)
            out_valid <= fprime_ready || force_ready;
    end

    // The next word is chosen without fab_out_ready, which arrives late from
    // the fabric. Of this register's logic it reaches only the clock gate,
    // through out_free, so that it drives one gate instead of 128 load muxes.
    wire [127:0] next_record = fprime_ready ? fprime_record : force_record;
    wire data_clk;

    clock_gate u_gate_data (
        .clk(clk),
        .enable(out_free),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        if (fprime_ready || force_ready)
            fab_out_data <= next_record;
    end

    // step end at the last accepted word
    reg [5:0] accepted;
    wire accept = out_valid && fab_out_ready;

    assign step_end = accept && accepted == STEP_ITEMS - 6'd1;

    always @(posedge clk) begin
        if (!rst_n || start_step)
            accepted <= 6'd0;
        else if (accept)
            accepted <= accepted + 6'd1;
    end

endmodule
