// Drain scheduler: one DRAIN command per row bus a cycle, timed so that answers never meet.
//
// After pass one each row drains its tiles' densities, and at most one density
// reaches the spine in any cycle, so the embedding evaluator never queues.
// After pass two each row drains its force components in a fixed order of
// preference that fills the row's output words in order. A drain to column c
// of row r waits until the last candidate has been accumulated and until its
// answer cycle, 2c + 3 + 2b after the launch, is free.
module spine_drain #(
    parameter COLUMNS = 4
) (
    input clk,
    input rst_n,
    input start_step,
    input drain_one_enable,
    input drain_two_enable,
    input [4:0] since_launch,
    input [3:0] bus_busy,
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

    reg [3:0] density_done [0:3];
    reg [11:0] force_done [0:3];
    reg [12:0] answer_slots [0:3];

    // answer cycles held by any row, for the one-density-a-cycle rule
    wire [12:0] any_slots = answer_slots[0] | answer_slots[1] | answer_slots[2] | answer_slots[3];

    // Each row takes the first entry of its list that may go in this cycle,
    // so a column that has to wait for a free answer cycle holds up no other.
    reg [12:0] claimed;
    reg [3:0] item;
    reg [1:0] column;
    reg [4:0] wait_cycles;
    reg [3:0] latency;
    reg [3:0] chosen_latency [0:3];
    reg [3:0] chosen_position [0:3];
    reg chosen_density [0:3];
    reg found;
    integer r;
    integer n;

    always @(*) begin
        claimed = 13'd0;
        drain_load = 4'd0;
        drain_column = 8'd0;
        drain_select = 8'd0;
        for (r = 0; r < 4; r = r + 1) begin
            found = 1'b0;
            chosen_latency[r] = 4'd0;
            chosen_position[r] = 4'd0;
            chosen_density[r] = 1'b0;
            for (n = 0; n < 12; n = n + 1) begin
                item = force_item(n[3:0]);
                column = (drain_one_enable && n < 4) ? n[1:0] : item[3:2];
                latency = {1'b0, column, 1'b0} + 4'd3 + ((r == 3) ? 4'd2 : 4'd0);

                // earliest drain after the last launch, less the decision cycle
                wait_cycles = (column[1] ? 5'd0 : 5'd1) + {2'd0, column, 1'b0} + ((r == 3) ? 5'd2 : 5'd0) + (drain_one_enable ? 5'd12 : 5'd15);
                if (!found && !bus_busy[r] && since_launch >= wait_cycles) begin
                    if (drain_one_enable) begin
                        if (n < COLUMNS && !density_done[r][n[1:0]] && !any_slots[latency + 4'd1] && !claimed[latency + 4'd1]) begin
                            found = 1'b1;
                            chosen_density[r] = 1'b1;
                        end
                    end else if (drain_two_enable) begin
                        if (n < FORCE_ITEMS && !force_done[r][n] && !answer_slots[r][latency + 4'd1])
                            found = 1'b1;
                    end
                    if (found) begin
                        drain_load[r] = 1'b1;
                        chosen_latency[r] = latency;
                        chosen_position[r] = n[3:0];
                        claimed[latency + 4'd1] = 1'b1;
                        drain_column[2 * r +: 2] = column;
                        drain_select[2 * r +: 2] = drain_one_enable ? 2'd0 : item[1:0];
                    end
                end
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_row
            always @(posedge clk) begin
                if (!rst_n || start_step) begin
                    density_done[g] <= 4'd0;
                    force_done[g] <= 12'd0;
                end else if (drain_load[g]) begin
                    if (chosen_density[g])
                        density_done[g][chosen_position[g][1:0]] <= 1'b1;
                    else
                        force_done[g][chosen_position[g]] <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n)
                    answer_slots[g] <= 13'd0;
                else if (drain_load[g])
                    answer_slots[g] <= (answer_slots[g] >> 1) | (13'd1 << chosen_latency[g]);
                else
                    answer_slots[g] <= answer_slots[g] >> 1;
            end
        end
    endgenerate

endmodule
