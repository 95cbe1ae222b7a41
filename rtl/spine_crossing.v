// Compute side of the ring-to-compute handshake.
//
// A toggle of the ring node's request starts a transfer. A configuration is
// copied at once and launched as one CONFIG command per row, a table word is
// written into every selected table SRAM as each one has a free cycle, and
// the acknowledge toggles when the transfer is done. Either reset clears the
// handshake. The request passes a third flop, so that a ring reset is always
// seen here before the request it clears.
//
// The compute flags cross the other way by a toggle handshake of their own:
// a CLAMP or SAT event waits here until the request toggle that carries it
// has been acknowledged by the ring node, so no event is lost however soon
// the step ends. Events that come while a request is on its way are carried
// by the next one. Either reset clears this handshake too.
module spine_crossing (
    input clk,
    input rst_n,
    input ring_reset_n,
    input transfer_request,
    input transfer_config,
    input [127:0] transfer_data,
    input [3:0] transfer_mask,
    output reg transfer_acknowledge,
    output [3:0] table_write_request,
    input [3:0] table_write_grant,
    input [3:0] config_launch,
    output reg [3:0] config_pending,
    output config_arriving,
    output reg [46:0] cutoff,
    output reg [4:0] shift,
    output reg [4:0] eshift,
    output configured_next,
    input clamp_event,
    input sat_event,
    output reg clamp_request,
    output reg sat_request,
    input clamp_acknowledge,
    input sat_acknowledge
);

    wire handshake_reset_n = rst_n && ring_reset_n;

    wire request_sync;
    reg request_seen;

    sync_2ff u_request_sync (
        .clk(clk),
        .d(transfer_request),
        .q(request_sync)
    );

    always @(posedge clk) begin
        if (!handshake_reset_n)
            request_seen <= 1'b0;
        else
            request_seen <= request_sync;
    end

    wire pending = handshake_reset_n && request_seen != transfer_acknowledge;
    wire config_arrives = pending && transfer_config;
    wire table_pending = pending && !transfer_config;

    // table writes, one per selected SRAM
    reg [3:0] written;
    wire [3:0] written_next = written | table_write_grant;
    wire table_done = table_pending && (written_next | ~transfer_mask) == 4'hF;

    assign table_write_request = table_pending ? (transfer_mask & ~written) : 4'd0;

    always @(posedge clk) begin
        if (!handshake_reset_n) begin
            transfer_acknowledge <= 1'b0;
            written <= 4'd0;
        end else begin
            if (config_arrives || table_done)
                transfer_acknowledge <= request_seen;
            if (table_done)
                written <= 4'd0;
            else
                written <= written_next;
        end
    end

    // configuration, kept through a ring reset
    reg seen_config;
    wire [3:0] config_pending_next = config_arrives ? 4'hF : (config_pending & ~config_launch);
    wire seen_config_next = seen_config || config_arrives;

    assign configured_next = seen_config_next && config_pending_next == 4'd0;
    assign config_arriving = config_arrives;

    always @(posedge clk) begin
        if (!rst_n) begin
            config_pending <= 4'd0;
            seen_config <= 1'b0;
        end else begin
            config_pending <= config_pending_next;
            seen_config <= seen_config_next;
        end
    end

    // compute flags
    wire clamp_acknowledge_sync;
    wire sat_acknowledge_sync;
    reg clamp_acknowledge_seen;
    reg sat_acknowledge_seen;
    reg clamp_waiting;
    reg sat_waiting;

    sync_2ff u_clamp_acknowledge_sync (
        .clk(clk),
        .d(clamp_acknowledge),
        .q(clamp_acknowledge_sync)
    );

    sync_2ff u_sat_acknowledge_sync (
        .clk(clk),
        .d(sat_acknowledge),
        .q(sat_acknowledge_sync)
    );

    // A request may toggle once the last one has been acknowledged.
    wire clamp_send = clamp_waiting && clamp_request == clamp_acknowledge_seen;
    wire sat_send = sat_waiting && sat_request == sat_acknowledge_seen;

    always @(posedge clk) begin
        if (!handshake_reset_n) begin
            clamp_acknowledge_seen <= 1'b0;
            sat_acknowledge_seen <= 1'b0;
            clamp_waiting <= 1'b0;
            sat_waiting <= 1'b0;
            clamp_request <= 1'b0;
            sat_request <= 1'b0;
        end else begin
            clamp_acknowledge_seen <= clamp_acknowledge_sync;
            sat_acknowledge_seen <= sat_acknowledge_sync;
            clamp_waiting <= clamp_event || (clamp_waiting && !clamp_send);
            sat_waiting <= sat_event || (sat_waiting && !sat_send);
            if (clamp_send)
                clamp_request <= !clamp_request;
            if (sat_send)
                sat_request <= !sat_request;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cutoff <= 47'd0;
            shift <= 5'd0;
            eshift <= 5'd0;
        end else if (config_arrives) begin
            cutoff <= transfer_data[46:0];
            shift <= transfer_data[52:48];
            eshift <= transfer_data[60:56];
        end
    end

endmodule
