// Fabric input and neighbour-list control.
//
// Every fabric word enters one input register and is steered by its kind from
// there: OWN records become row-bus commands, LIST1 and LIST2 candidates are
// written at the next address of list SRAM A or B, and other kinds are dropped.
// A list is read for streaming in phase 2 once its next record has been
// written in an earlier cycle. fab_in_ready is computed a cycle ahead from the
// word that will then sit in the input register.
module spine_fabric_in #(
    parameter COLUMNS = 4
) (
    input clk,
    input rst_n,
    input port_rst_n,
    input scan_en,
    input fab_in_valid,
    input [127:0] fab_in_data,
    output fab_in_ready,
    input configured_next,
    input discard,
    input discard_next,
    input step_active,
    input step_active_next,
    input own_complete,
    input own_complete_next,
    input pass_one_done_next,
    input pass_two_done_next,
    input stream_one_enable,
    input stream_two_enable,
    input [1:0] phase,
    output start_step,
    output own_load,
    output [3:0] own_atom,
    output [127:0] word_data,
    output list_a_enable,
    output list_a_write,
    output [7:0] list_a_address,
    output list_b_enable,
    output list_b_write,
    output [7:0] list_b_address,
    output reg stream_load,
    output stream_load_next,
    output reg stream_from_b,
    output pass_one_end,
    output pass_two_end
);

    localparam [2:0] COLUMN_COUNT = COLUMNS;
    localparam [2:0] KIND_LIST1 = 3'd0;
    localparam [2:0] KIND_LIST2 = 3'd1;
    localparam [2:0] KIND_OWN = 3'd2;

    // input register
    reg word_valid;
    reg [127:0] word_q;

    wire [2:0] kind = word_q[127:125];
    wire [3:0] atom = word_q[124:121];
    wire last = word_q[120];
    wire terminator = last && atom[0];
    wire column_used = {1'b0, atom[1:0]} < COLUMN_COUNT;

    // list state
    reg [8:0] written_a;
    reg [8:0] read_a;
    reg complete_a;
    reg reading_a;
    reg [8:0] written_b;
    reg [8:0] read_b;
    reg complete_b;
    reg reading_b;

    // whether the word in the register can move this cycle
    wire go = discard
        || (kind == KIND_OWN && !(step_active && own_complete))
        || (kind == KIND_LIST1 && !complete_a && !reading_a)
        || (kind == KIND_LIST2 && !complete_b && !reading_b)
        || (kind != KIND_OWN && kind != KIND_LIST1 && kind != KIND_LIST2);
    wire fire = word_valid && go;

    // steering
    wire own_fire = fire && kind == KIND_OWN;
    assign start_step = own_fire && atom == 4'd0 && (discard || !step_active);
    assign own_load = start_step || (own_fire && !discard && step_active && !own_complete && column_used);
    assign own_atom = atom;
    assign word_data = word_q;

    wire list_a_fire = fire && !discard && kind == KIND_LIST1;
    wire list_b_fire = fire && !discard && kind == KIND_LIST2;
    wire write_a = list_a_fire && !terminator && !written_a[8];
    wire write_b = list_b_fire && !terminator && !written_b[8];
    wire end_a = list_a_fire && last;
    wire end_b = list_b_fire && last;

    // A list is released once its pass has launched the last record.
    assign pass_one_end = stream_one_enable && complete_a && read_a == written_a && !reading_a && !stream_load;
    assign pass_two_end = stream_two_enable && complete_b && read_b == written_b && !reading_b && !stream_load;

    wire [8:0] written_a_next = pass_one_end ? 9'd0 : written_a + {8'd0, write_a};
    wire [8:0] written_b_next = pass_two_end ? 9'd0 : written_b + {8'd0, write_b};
    wire complete_a_next = !pass_one_end && (complete_a || end_a);
    wire complete_b_next = !pass_two_end && (complete_b || end_b);

    // Stream reads in phase 2, decided in phase 1. A record written now
    // counts, and both compares are made before the write is known.
    wire reading_a_next = stream_one_enable && phase == 2'd1 && !pass_one_end && (write_a ? written_a >= read_a : written_a > read_a);
    wire reading_b_next = stream_two_enable && phase == 2'd1 && !pass_two_end && (write_b ? written_b >= read_b : written_b > read_b);

    always @(posedge clk) begin
        if (!rst_n) begin
            written_a <= 9'd0;
            read_a <= 9'd0;
            complete_a <= 1'b0;
            reading_a <= 1'b0;
            written_b <= 9'd0;
            read_b <= 9'd0;
            complete_b <= 1'b0;
            reading_b <= 1'b0;
            stream_load <= 1'b0;
            stream_from_b <= 1'b0;
        end else begin
            written_a <= written_a_next;
            complete_a <= complete_a_next;
            reading_a <= reading_a_next;
            written_b <= written_b_next;
            complete_b <= complete_b_next;
            reading_b <= reading_b_next;
            if (pass_one_end)
                read_a <= 9'd0;
            else if (reading_a)
                read_a <= read_a + 9'd1;
            if (pass_two_end)
                read_b <= 9'd0;
            else if (reading_b)
                read_b <= read_b + 9'd1;
            stream_load <= reading_a || reading_b;
            stream_from_b <= reading_b;
        end
    end

    assign stream_load_next = reading_a || reading_b;

    // list SRAM pins
    assign list_a_enable = reading_a || write_a;
    assign list_a_write = write_a;
    assign list_a_address = reading_a ? read_a[7:0] : written_a[7:0];
    assign list_b_enable = reading_b || write_b;
    assign list_b_write = write_b;
    assign list_b_address = reading_b ? read_b[7:0] : written_b[7:0];

    // ready, as the logic here sees it
    reg ready_q;
    wire ready = ready_q && rst_n;

    // next content of the input register
    wire take = fab_in_valid && ready;
    wire word_valid_next = take || (word_valid && !go);
    wire [2:0] kind_next = take ? fab_in_data[127:125] : kind;

    wire go_next = discard_next
        || (kind_next == KIND_OWN && !(step_active_next && own_complete_next))
        || (kind_next == KIND_LIST1 && !complete_a_next && !reading_a_next)
        || (kind_next == KIND_LIST2 && !complete_b_next && !reading_b_next)
        || (kind_next != KIND_OWN && kind_next != KIND_LIST1 && kind_next != KIND_LIST2);

    wire last_next = take ? fab_in_data[120] : last;
    wire ends_a_next = word_valid_next && !discard_next && kind_next == KIND_LIST1 && last_next;
    wire ends_b_next = word_valid_next && !discard_next && kind_next == KIND_LIST2 && last_next;

    // Once both lists of the step are complete, the next word is normally the
    // next step's OWN record, which must wait on the port until the step ends.
    // Ready stays low until the waiting word is seen not to be an OWN record.
    wire lists_done_next = own_complete_next
        && (pass_one_done_next || complete_a_next || ends_a_next)
        && (pass_two_done_next || complete_b_next || ends_b_next);
    wire port_held_other = fab_in_valid && !ready && fab_in_data[127:125] != KIND_OWN;

    wire ready_next = configured_next
        && (!word_valid_next || go_next)
        && (!lists_done_next || port_held_other);

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            word_valid <= word_valid_next;
            ready_q <= ready_next;
        end
    end

    // The reset port gates the port's ready at once. Its assertion is
    // synchronous to clk while the router runs, so that path is timed; the
    // logic here sees the reset through reset_sync, which asserts with it.
    assign fab_in_ready = ready_q && port_rst_n;

    // Of the input register's logic, fab_in_valid reaches only the clock gate,
    // so that it drives one gate instead of 128 load muxes.
    wire word_clk;

    clock_gate u_gate_word (
        .clk(clk),
        .enable(fab_in_valid),
        .test_enable(scan_en),
        .gated_clk(word_clk)
    );

    always @(posedge word_clk) begin
        if (ready)
            word_q <= fab_in_data;
    end

endmodule
