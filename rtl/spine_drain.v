// Drain scheduler: one DRAIN command per row bus a cycle, timed so that answers never meet.
//
// After pass one each row drains its tiles' densities, and at most one density
// reaches the spine in any cycle, so the embedding evaluator never queues.
// After pass two each row drains its force components in a fixed order of
// preference that fills the row's output words in order. A drain is chosen
// from registered state a cycle before it loads into the row head, once the
// last candidate has been accumulated and its answer cycle, 2c + 3 + 2b after
// the launch, is free.
module spine_drain #(
    parameter COLUMNS = 4
) (
    input clk,
    input rst_n,
    input start_step,
    input drain_one_enable,
    input drain_two_enable,
    input [4:0] since_launch,
    input [3:0] bus_busy_next,
    output reg [3:0] drain_load,
    output reg [7:0] drain_column,
    output reg [7:0] drain_select
);

    localparam [3:0] FORCE_ITEMS = 3 * COLUMNS;

    // Force components in drain order, {column, select}. Interleaving columns
    // 1 and 2 fills the third word a few cycles earlier.
    function [3:0] force_item;
        input [3:0] position;
        begin
            case (position)
                4'd0: force_item = {2'd0, 2'd1};
                4'd1: force_item = {2'd0, 2'd2};
                4'd2: force_item = {2'd0, 2'd3};
                4'd3: force_item = {2'd1, 2'd1};
                4'd4: force_item = {2'd1, 2'd2};
                4'd5: force_item = {2'd2, 2'd1};
                4'd6: force_item = {2'd2, 2'd2};
                4'd7: force_item = {2'd1, 2'd3};
                4'd8: force_item = (COLUMNS == 3) ? {2'd2, 2'd3} : {2'd3, 2'd1};
                4'd9: force_item = {2'd2, 2'd3};
                4'd10: force_item = {2'd3, 2'd2};
                default: force_item = {2'd3, 2'd3};
            endcase
        end
    endfunction

    // answer latency of a drain to a column, launch to result register
    function [3:0] latency_of;
        input integer row;
        input integer column;
        begin
            latency_of = 2 * column + 3 + ((row == 3) ? 2 : 0);
        end
    endfunction

    // Cycles from the last launch to the earliest choice. A drain is on the
    // bus two cycles after its choice, so this is the accumulation wait
    // (13 or 16 + w + 2c + 2b) less two.
    function [4:0] wait_of;
        input integer row;
        input integer column;
        input pass_two;
        begin
            wait_of = ((column < 2) ? 1 : 0) + 2 * column + ((row == 3) ? 2 : 0) + (pass_two ? 14 : 11);
        end
    endfunction

    reg [3:0] density_done [0:3];
    reg [11:0] force_done [0:3];

    // Bit k of a row's slots is an answer due k cycles from now.
    reg [13:0] answer_slots [0:3];

    // answer cycles held by any row, for the one-density-a-cycle rule
    wire [13:0] any_slots = answer_slots[0] | answer_slots[1] | answer_slots[2] | answer_slots[3];

    // Each row takes the first entry of its list that may go, so a column
    // that has to wait for a free answer cycle holds up no other. Densities
    // also keep clear of the answers that lower rows choose in this cycle.
    reg [3:0] density_pick [0:3];
    reg [11:0] force_pick [0:3];
    reg [13:0] claimed;
    reg density_found;
    reg force_found;
    reg [3:0] force_entry;
    reg [3:0] reserve_entry;
    integer r;
    integer n;
    integer row;
    integer position;
    integer pick_row;
    integer pick_position;

    always @(*) begin
        claimed = 14'd0;
        for (r = 0; r < 4; r = r + 1) begin
            density_found = 1'b0;
            density_pick[r] = 4'd0;
            for (n = 0; n < COLUMNS; n = n + 1) begin
                if (!density_found && drain_one_enable && !bus_busy_next[r] && since_launch >= wait_of(r, n, 1'b0)
                        && !density_done[r][n] && !any_slots[latency_of(r, n) + 2] && !claimed[latency_of(r, n) + 2]) begin
                    density_found = 1'b1;
                    density_pick[r][n] = 1'b1;
                    claimed[latency_of(r, n) + 2] = 1'b1;
                end
            end
        end
    end

    always @(*) begin
        for (row = 0; row < 4; row = row + 1) begin
            force_found = 1'b0;
            force_pick[row] = 12'd0;
            for (position = 0; position < FORCE_ITEMS; position = position + 1) begin
                force_entry = force_item(position[3:0]);
                if (!force_found && drain_two_enable && !bus_busy_next[row] && since_launch >= wait_of(row, force_entry[3:2], 1'b1)
                        && !force_done[row][position] && !answer_slots[row][latency_of(row, force_entry[3:2]) + 2]) begin
                    force_found = 1'b1;
                    force_pick[row][position] = 1'b1;
                end
            end
        end
    end

    // command fields and answer reservations of the picks
    reg [3:0] choose;
    reg [7:0] choose_column;
    reg [7:0] choose_select;
    reg [13:0] reserve [0:3];

    always @(*) begin
        choose_column = 8'd0;
        choose_select = 8'd0;
        for (pick_row = 0; pick_row < 4; pick_row = pick_row + 1) begin
            choose[pick_row] = density_pick[pick_row] != 4'd0 || force_pick[pick_row] != 12'd0;
            reserve[pick_row] = 14'd0;
            for (pick_position = 0; pick_position < COLUMNS; pick_position = pick_position + 1) begin
                if (density_pick[pick_row][pick_position]) begin
                    choose_column[2 * pick_row +: 2] = choose_column[2 * pick_row +: 2] | pick_position[1:0];
                    reserve[pick_row][latency_of(pick_row, pick_position) + 1] = 1'b1;
                end
            end
            for (pick_position = 0; pick_position < FORCE_ITEMS; pick_position = pick_position + 1) begin
                reserve_entry = force_item(pick_position[3:0]);
                if (force_pick[pick_row][pick_position]) begin
                    choose_column[2 * pick_row +: 2] = choose_column[2 * pick_row +: 2] | reserve_entry[3:2];
                    choose_select[2 * pick_row +: 2] = choose_select[2 * pick_row +: 2] | reserve_entry[1:0];
                    reserve[pick_row][latency_of(pick_row, reserve_entry[3:2]) + 1] = 1'b1;
                end
            end
        end
    end

    // chosen drains, loaded into the row heads in the next cycle
    always @(posedge clk) begin
        if (!rst_n)
            drain_load <= 4'd0;
        else
            drain_load <= choose;
    end

    always @(posedge clk) begin
        drain_column <= choose_column;
        drain_select <= choose_select;
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_row
            always @(posedge clk) begin
                if (!rst_n || start_step) begin
                    density_done[g] <= 4'd0;
                    force_done[g] <= 12'd0;
                end else begin
                    density_done[g] <= density_done[g] | density_pick[g];
                    force_done[g] <= force_done[g] | force_pick[g];
                end
            end

            always @(posedge clk) begin
                if (!rst_n)
                    answer_slots[g] <= 14'd0;
                else
                    answer_slots[g] <= (answer_slots[g] >> 1) | reserve[g];
            end
        end
    endgenerate

endmodule
