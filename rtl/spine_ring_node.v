// Ring node of the cluster, in the ring_clk domain.
//
// Words are forwarded with one register. A header is decoded only in the
// first valid cycle after an idle one, and every word of a decoded packet is
// passed on, the header with its hop count decremented. The node whose count
// is 0 executes the packet on its registers or stages table words. Committed
// configurations and table words cross to the compute side by a toggle
// handshake, one at a time, with one table word waiting here behind it. The
// compute side's CLAMP and SAT events arrive by toggle requests, each taken
// into STATUS once and acknowledged.
module spine_ring_node (
    input ring_clk,
    input rst_n,
    input scan_en,
    input compute_reset_n,
    input ring_in_valid,
    input [31:0] ring_in_data,
    output ring_out_valid,
    output [31:0] ring_out_data,
    output reg transfer_request,
    output reg transfer_config,
    output reg [127:0] transfer_data,
    output reg [7:0] transfer_index,
    output reg [3:0] transfer_mask,
    input transfer_acknowledge,
    input clamp_request,
    input sat_request,
    output reg clamp_acknowledge,
    output reg sat_acknowledge
);

    localparam [1:0] OPERATION_WRITE = 2'd0;
    localparam [1:0] OPERATION_READ = 2'd1;
    localparam [1:0] OPERATION_TABLE = 2'd2;

    localparam [7:0] ADDRESS_CUTOFF_LO = 8'h00;
    localparam [7:0] ADDRESS_CUTOFF_HI = 8'h01;
    localparam [7:0] ADDRESS_SHIFT = 8'h02;
    localparam [7:0] ADDRESS_TABLE_MASK = 8'h03;
    localparam [7:0] ADDRESS_COMMIT = 8'h04;
    localparam [7:0] ADDRESS_STATUS = 8'h05;
    localparam [7:0] ADDRESS_CUT_COUNT = 8'h06;
    localparam [7:0] ADDRESS_CONFIG_STATE = 8'h07;

    // framing
    reg idle_q;
    reg in_packet;
    reg target;
    reg [1:0] operation;
    reg [7:0] address;
    reg [5:0] length;
    reg [5:0] count;

    wire header = ring_in_valid && idle_q;
    wire data_word = ring_in_valid && !idle_q && in_packet;
    wire cut = !ring_in_valid && in_packet;
    wire execute = data_word && target;
    wire [5:0] count_next = count + 6'd1;

    wire [15:0] hop = ring_in_data[31:16];
    wire [7:0] register_address = address + {2'd0, count};

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            idle_q <= 1'b0;
            in_packet <= 1'b0;
        end else begin
            idle_q <= !ring_in_valid;
            if (header)
                in_packet <= ring_in_data[15:10] != 6'd0;
            else if (data_word)
                in_packet <= count_next != length;
            else if (cut)
                in_packet <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (header) begin
            target <= hop == 16'd0;
            length <= ring_in_data[15:10];
            operation <= ring_in_data[9:8];
            address <= ring_in_data[7:0];
            count <= 6'd0;
        end else if (data_word) begin
            count <= count_next;
        end
    end

    // registers
    reg [31:0] cutoff_low;
    reg [14:0] cutoff_high;
    reg [4:0] pair_shift;
    reg [4:0] embed_shift;
    reg [3:0] table_mask;
    reg [4:0] status;
    reg [7:0] cut_count;
    reg committed;
    reg compute_has;
    reg config_waiting;
    reg hold_full;
    reg outstanding_config;

    // handshake state, cleared by either reset
    wire handshake_reset_n = rst_n && compute_reset_n;
    wire acknowledge_sync;
    reg acknowledge_seen;

    sync_2ff u_acknowledge_sync (
        .clk(ring_clk),
        .d(transfer_acknowledge),
        .q(acknowledge_sync)
    );

    // The third flop keeps a compute reset ahead of the acknowledge it clears.
    always @(posedge ring_clk) begin
        if (!handshake_reset_n)
            acknowledge_seen <= 1'b0;
        else
            acknowledge_seen <= acknowledge_sync;
    end

    wire outstanding = transfer_request != acknowledge_seen;
    wire transfer_pending = outstanding || hold_full || config_waiting;

    reg [31:0] read_value;

    always @(*) begin
        case (register_address)
            ADDRESS_CUTOFF_LO: read_value = cutoff_low;
            ADDRESS_CUTOFF_HI: read_value = {17'd0, cutoff_high};
            ADDRESS_SHIFT: read_value = {19'd0, embed_shift, 3'd0, pair_shift};
            ADDRESS_TABLE_MASK: read_value = {28'd0, table_mask};
            ADDRESS_STATUS: read_value = {27'd0, status};
            ADDRESS_CUT_COUNT: read_value = {24'd0, cut_count};
            ADDRESS_CONFIG_STATE: read_value = {29'd0, transfer_pending, compute_has, committed};
            default: read_value = 32'd0;
        endcase
    end

    // forwarding, from the registers alone
    // A reset clears the valid bit at a ring_clk edge. The data register has
    // no reset, so a reset that falls between edges cannot leave a word with
    // some bits cleared; it takes zeros from the second edge of a reset on,
    // once the framing state is clear.
    reg out_valid;
    reg [31:0] out_data;

    assign ring_out_valid = out_valid;
    assign ring_out_data = out_data;

    always @(posedge ring_clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= header || data_word;
    end

    always @(posedge ring_clk) begin
        if (header)
            out_data <= {hop - 16'd1, ring_in_data[15:0]};
        else if (data_word && target && operation == OPERATION_READ)
            out_data <= read_value;
        else if (data_word)
            out_data <= ring_in_data;
        else
            out_data <= 32'd0;
    end

    // register writes
    wire write = execute && operation == OPERATION_WRITE;
    wire [46:0] cutoff = {cutoff_high, cutoff_low};
    wire [47:0] shift_limit = (pair_shift > 5'd23) ? 48'hFFFF_FFFF_FFFF : (48'd1 << (6'd23 + {1'b0, pair_shift}));
    wire refused = cutoff > 47'h4000_0000_0000 || {1'b0, cutoff} > shift_limit;
    wire commit = write && register_address == ADDRESS_COMMIT;
    wire commit_accepted = commit && !refused;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            cutoff_low <= 32'd0;
            cutoff_high <= 15'd0;
            pair_shift <= 5'd0;
            embed_shift <= 5'd0;
            table_mask <= 4'd0;
        end else if (write) begin
            if (register_address == ADDRESS_CUTOFF_LO)
                cutoff_low <= ring_in_data;
            if (register_address == ADDRESS_CUTOFF_HI)
                cutoff_high <= ring_in_data[14:0];
            if (register_address == ADDRESS_SHIFT) begin
                pair_shift <= ring_in_data[4:0];
                embed_shift <= ring_in_data[12:8];
            end
            if (register_address == ADDRESS_TABLE_MASK)
                table_mask <= ring_in_data[3:0];
        end
    end

    // committed configuration
    reg [56:0] committed_config;

    always @(posedge ring_clk) begin
        if (commit_accepted)
            committed_config <= {embed_shift, pair_shift, cutoff};
    end

    // table words, least significant part first
    wire [95:0] assembly;
    reg [127:0] hold_data;
    reg [7:0] hold_index;
    reg [3:0] hold_mask;

    wire table_part = execute && operation == OPERATION_TABLE;
    wire [1:0] part = count[1:0];
    wire word_complete = table_part && part == 2'd3;
    wire [127:0] table_word = {ring_in_data, assembly};
    wire [7:0] table_index = address + {4'd0, count[5:2]};

    genvar p;
    generate
        for (p = 0; p < 3; p = p + 1) begin : g_part
            wire part_clk;
            reg [31:0] part_q;

            clock_gate u_gate_part (
                .clk(ring_clk),
                .enable(table_part && part == p),
                .test_enable(scan_en),
                .gated_clk(part_clk)
            );

            always @(posedge part_clk) begin
                part_q <= ring_in_data;
            end

            assign assembly[32 * p +: 32] = part_q;
        end
    endgenerate

    // transfers: a waiting table word first, then a configuration
    wire free = handshake_reset_n && !outstanding;
    wire start_hold = free && hold_full;
    wire start_direct = free && !hold_full && word_complete;
    wire start_config = free && !hold_full && !word_complete && config_waiting;
    wire to_hold = word_complete && !start_direct && !hold_full;
    wire word_lost = word_complete && !start_direct && hold_full && !start_hold;
    wire finished = outstanding_config && free;

    wire hold_clk;
    wire transfer_clk;

    clock_gate u_gate_hold (
        .clk(ring_clk),
        .enable(to_hold || (word_complete && start_hold)),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
    );

    clock_gate u_gate_transfer (
        .clk(ring_clk),
        .enable(start_hold || start_direct || start_config),
        .test_enable(scan_en),
        .gated_clk(transfer_clk)
    );

    always @(posedge hold_clk) begin
        hold_data <= table_word;
        hold_index <= table_index;
        hold_mask <= table_mask;
    end

    // The transfer register stays still until the handshake completes.
    always @(posedge transfer_clk) begin
        if (start_hold) begin
            transfer_config <= 1'b0;
            transfer_data <= hold_data;
            transfer_index <= hold_index;
            transfer_mask <= hold_mask;
        end else if (start_direct) begin
            transfer_config <= 1'b0;
            transfer_data <= table_word;
            transfer_index <= table_index;
            transfer_mask <= table_mask;
        end else begin
            transfer_config <= 1'b1;
            transfer_data <= {67'd0, committed_config[56:52], 3'd0, committed_config[51:47], 1'b0, committed_config[46:0]};
        end
    end

    always @(posedge ring_clk) begin
        if (!handshake_reset_n)
            transfer_request <= 1'b0;
        else if (start_hold || start_direct || start_config)
            transfer_request <= !transfer_request;
    end

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            hold_full <= 1'b0;
            committed <= 1'b0;
            compute_has <= 1'b0;
            config_waiting <= 1'b0;
            outstanding_config <= 1'b0;
        end else begin
            if (start_hold)
                hold_full <= word_complete;
            else if (to_hold)
                hold_full <= 1'b1;
            if (commit_accepted)
                committed <= 1'b1;
            if (!compute_reset_n) begin
                compute_has <= 1'b0;
                outstanding_config <= 1'b0;
                config_waiting <= committed || commit_accepted;
            end else begin
                if (commit_accepted)
                    compute_has <= 1'b0;
                else if (finished)
                    compute_has <= 1'b1;
                if (commit_accepted)
                    config_waiting <= 1'b1;
                else if (start_config)
                    config_waiting <= 1'b0;
                if (start_config)
                    outstanding_config <= 1'b1;
                else if (finished)
                    outstanding_config <= 1'b0;
            end
        end
    end

    // compute flags
    // Each request passes a third flop, as the acknowledge above, so that a
    // compute reset is always seen here before the request it clears. A
    // request that differs from its acknowledge is taken into STATUS in that
    // cycle and acknowledged at the next edge.
    wire clamp_request_sync;
    wire sat_request_sync;
    reg clamp_request_seen;
    reg sat_request_seen;

    sync_2ff u_clamp_request_sync (
        .clk(ring_clk),
        .d(clamp_request),
        .q(clamp_request_sync)
    );

    sync_2ff u_sat_request_sync (
        .clk(ring_clk),
        .d(sat_request),
        .q(sat_request_sync)
    );

    always @(posedge ring_clk) begin
        if (!handshake_reset_n) begin
            clamp_request_seen <= 1'b0;
            sat_request_seen <= 1'b0;
            clamp_acknowledge <= 1'b0;
            sat_acknowledge <= 1'b0;
        end else begin
            clamp_request_seen <= clamp_request_sync;
            sat_request_seen <= sat_request_sync;
            clamp_acknowledge <= clamp_request_seen;
            sat_acknowledge <= sat_request_seen;
        end
    end

    wire clamp_taken = clamp_request_seen != clamp_acknowledge;
    wire sat_taken = sat_request_seen != sat_acknowledge;

    // status and cut counter
    wire lost = (!compute_reset_n && outstanding) || word_lost;
    wire [4:0] status_set = {sat_taken, clamp_taken, commit && refused, cut, lost};
    wire [4:0] status_clear = (write && register_address == ADDRESS_STATUS) ? ring_in_data[4:0] : 5'd0;

    always @(posedge ring_clk) begin
        if (!rst_n) begin
            status <= 5'd0;
            cut_count <= 8'd0;
        end else begin
            status <= (status & ~status_clear) | status_set;
            if (write && register_address == ADDRESS_CUT_COUNT)
                cut_count <= 8'd0;
            else if (cut && cut_count != 8'hFF)
                cut_count <= cut_count + 8'd1;
        end
    end

endmodule
