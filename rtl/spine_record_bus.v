// Row-head record registers and the command order on each row bus.
//
// A candidate read from a list SRAM is loaded into all four row heads at the
// end of phase 3, so that it is on the row buses in phase 0. In every other
// cycle each row head takes at most one command, FPRIME first, then OWN, then
// CONFIG, then DRAIN. The row-head reset registers delay the compute reset by
// the same cycle that a record takes to leave the spine. Drains are chosen a
// cycle ahead, so each row also tells whether it may be taken in the next cycle.
module spine_record_bus (
    input clk,
    input rst_n,
    input stream_load,
    input stream_from_b,
    input [127:0] list_a_read_data,
    input [127:0] list_b_read_data,
    input stream_load_next,
    input fprime_load,
    input [1:0] fprime_row,
    input fprime_load_next,
    input [1:0] fprime_row_next,
    input [3:0] fprime_atom,
    input [23:0] fprime_value,
    input own_load,
    input [127:0] own_record,
    input [3:0] config_pending,
    input config_arriving,
    input [46:0] config_cutoff,
    input [4:0] config_shift,
    output [3:0] config_launch,
    input [3:0] drain_load,
    input [7:0] drain_column,
    input [7:0] drain_select,
    output [3:0] bus_busy_next,
    output reg [3:0] row_valid,
    output [511:0] row_data,
    output reg [3:0] row_reset_n
);

    localparam [2:0] KIND_FPRIME = 3'd3;
    localparam [2:0] KIND_CONFIG = 3'd5;
    localparam [2:0] KIND_DRAIN = 3'd6;

    // Only the read data of the SRAM that was read passes the mux, because
    // the other macro drives no valid data in that cycle.
    wire [127:0] stream_data = stream_from_b ? list_b_read_data : list_a_read_data;

    wire [127:0] fprime_record = {KIND_FPRIME, fprime_atom, 1'b0, fprime_value, 96'd0};
    wire [1:0] own_row = own_record[124:123];

    always @(posedge clk) begin
        row_reset_n <= {4{rst_n}};
    end

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_row
            wire fprime_here = fprime_load && fprime_row == r;
            wire own_here = own_load && own_row == r;
            wire [1:0] row_index = r;

            wire [127:0] config_record = {KIND_CONFIG, row_index, 2'd0, 1'b0, 67'd0, config_shift, 1'b0, config_cutoff};
            wire [127:0] drain_record = {KIND_DRAIN, row_index, drain_column[2 * r +: 2], 1'b0, 118'd0, drain_select[2 * r +: 2]};

            // OWN records never meet a candidate or an FPRIME, because both
            // belong to a later part of the step.
            wire bus_busy = stream_load || fprime_here || own_here || config_pending[r];

            assign config_launch[r] = config_pending[r] && !stream_load && !fprime_here && !own_here;

            // A pending CONFIG counts as busy even if it leaves now, which
            // only delays a drain. OWN commands are left out, because drains
            // run only after every OWN command of the step has gone.
            assign bus_busy_next[r] = stream_load_next || (fprime_load_next && fprime_row_next == r) || config_pending[r] || config_arriving;

            reg [127:0] data_q;

            always @(posedge clk) begin
                if (!rst_n)
                    row_valid[r] <= 1'b0;
                else
                    row_valid[r] <= bus_busy || drain_load[r];
            end

            // The payload loads in every cycle, since the tiles ignore it while valid is low.
            always @(posedge clk) begin
                if (stream_load)
                    data_q <= stream_data;
                else if (fprime_here)
                    data_q <= fprime_record;
                else if (own_here)
                    data_q <= own_record;
                else if (config_pending[r])
                    data_q <= config_record;
                else
                    data_q <= drain_record;
            end

            assign row_data[128 * r +: 128] = data_q;
        end
    endgenerate

endmodule
