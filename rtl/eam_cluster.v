// Force cluster: the spine, six SRAMs and a 4 x COLUMNS array of atom tiles.
//
// Fabric words fill the neighbour lists, which the spine streams onto the four
// row buses. The tiles' table requests are served by their row's table SRAM,
// their densities are turned into F' by the shared embedding evaluator, and
// their forces come back over the result chains and leave as force words. The
// ring node, on ring_clk, holds the configuration and loads the tables.
module eam_cluster #(
    parameter COLUMNS = 3
) (
    input clk,
    input ring_clk,
    input rst_n,
    input ring_rst_n,
    input fab_in_valid,
    input [127:0] fab_in_data,
    output fab_in_ready,
    output fab_out_valid,
    output [127:0] fab_out_data,
    input fab_out_ready,
    input ring_in_valid,
    input [31:0] ring_in_data,
    output ring_out_valid,
    output [31:0] ring_out_data,
    input scan_en,
    input [39:0] scan_in,
    output [39:0] scan_out
);

    // The spine's chains 32 to 39 are stitched after placement.
    wire [31:0] row_scan_out;
    assign scan_out = {8'd0, row_scan_out};

    // resets
    wire compute_rst_n;
    wire ring_side_rst_n;
    wire ring_reset_in_compute_n;
    wire compute_reset_in_ring_n;

    reset_sync u_reset_sync_compute (
        .clk(clk),
        .rst_n_in(rst_n),
        .rst_n_out(compute_rst_n)
    );

    reset_sync u_reset_sync_ring (
        .clk(ring_clk),
        .rst_n_in(ring_rst_n),
        .rst_n_out(ring_side_rst_n)
    );

    sync_2ff u_ring_reset_to_compute (
        .clk(clk),
        .d(ring_rst_n),
        .q(ring_reset_in_compute_n)
    );

    sync_2ff u_compute_reset_to_ring (
        .clk(ring_clk),
        .d(rst_n),
        .q(compute_reset_in_ring_n)
    );

    // spine wiring
    wire start_step;
    wire own_load;
    wire [3:0] own_atom;
    wire [127:0] word_data;
    wire list_a_enable;
    wire list_a_write;
    wire [7:0] list_a_address;
    wire [127:0] list_a_read_data;
    wire list_b_enable;
    wire list_b_write;
    wire [7:0] list_b_address;
    wire [127:0] list_b_read_data;
    wire stream_load;
    wire stream_load_next;
    wire stream_from_b;
    wire pass_one_end;
    wire pass_two_end;

    wire [1:0] phase;
    wire discard;
    wire discard_next;
    wire step_active;
    wire step_active_next;
    wire own_complete;
    wire own_complete_next;
    wire pass_one_done_next;
    wire pass_two_done_next;
    wire stream_one_enable;
    wire stream_two_enable;
    wire drain_one_enable;
    wire drain_two_enable;
    wire [4:0] since_launch;
    wire clamp_request;
    wire sat_request;
    wire clamp_acknowledge;
    wire sat_acknowledge;

    wire fprime_coming;
    wire fprime_load;
    wire fprime_load_next;
    wire [1:0] fprime_row;
    wire [1:0] fprime_row_next;
    wire [3:0] fprime_atom;
    wire [23:0] fprime_value;
    wire clamp_event;
    wire embed_sat_event;
    wire result_sat_event;
    wire [3:0] embed_read;
    wire [6:0] embed_index;

    wire density_valid;
    wire [3:0] density_atom;
    wire [31:0] density_value;
    wire step_end;

    wire [3:0] drain_load;
    wire [7:0] drain_column;
    wire [7:0] drain_select;
    wire [3:0] bus_busy_next;

    wire [3:0] config_pending;
    wire config_arriving;
    wire [3:0] config_launch;
    wire [46:0] config_cutoff;
    wire [4:0] config_shift;
    wire [4:0] config_eshift;
    wire configured_next;

    wire transfer_request;
    wire transfer_config;
    wire [127:0] transfer_data;
    wire [7:0] transfer_index;
    wire [3:0] transfer_mask;
    wire transfer_acknowledge;
    wire [3:0] table_write_request;
    wire [3:0] table_write_grant;

    // row heads, spine side
    wire [3:0] row_valid;
    wire [511:0] row_data;
    wire [3:0] row_reset_n;
    wire [3:0] coef_valid;
    wire [7:0] coef_col;
    wire [511:0] coef_data;
    wire [3:0] request_valid;
    wire [7:0] request_col;
    wire [27:0] request_index;
    wire [3:0] result_valid;
    wire [7:0] result_col;
    wire [7:0] result_kind;
    wire [3:0] result_sat;
    wire [191:0] result_data;

    // row heads, tile side
    wire [3:0] edge_reset_n;
    wire [3:0] edge_rec_valid;
    wire [511:0] edge_rec_data;
    wire [3:0] edge_coef_valid;
    wire [7:0] edge_coef_col;
    wire [511:0] edge_coef_data;
    wire [3:0] edge_req_valid;
    wire [7:0] edge_req_col;
    wire [27:0] edge_req_index;
    wire [3:0] edge_res_valid;
    wire [7:0] edge_res_col;
    wire [7:0] edge_res_kind;
    wire [3:0] edge_res_sat;
    wire [191:0] edge_res_data;

    spine_fabric_in #(
        .COLUMNS(COLUMNS)
    ) u_fabric_in (
        .clk(clk),
        .rst_n(compute_rst_n),
        .port_rst_n(rst_n),
        .scan_en(scan_en),
        .fab_in_valid(fab_in_valid),
        .fab_in_data(fab_in_data),
        .fab_in_ready(fab_in_ready),
        .configured_next(configured_next),
        .discard(discard),
        .discard_next(discard_next),
        .step_active(step_active),
        .step_active_next(step_active_next),
        .own_complete(own_complete),
        .own_complete_next(own_complete_next),
        .pass_one_done_next(pass_one_done_next),
        .pass_two_done_next(pass_two_done_next),
        .stream_one_enable(stream_one_enable),
        .stream_two_enable(stream_two_enable),
        .phase(phase),
        .start_step(start_step),
        .own_load(own_load),
        .own_atom(own_atom),
        .word_data(word_data),
        .list_a_enable(list_a_enable),
        .list_a_write(list_a_write),
        .list_a_address(list_a_address),
        .list_b_enable(list_b_enable),
        .list_b_write(list_b_write),
        .list_b_address(list_b_address),
        .stream_load(stream_load),
        .stream_load_next(stream_load_next),
        .stream_from_b(stream_from_b),
        .pass_one_end(pass_one_end),
        .pass_two_end(pass_two_end)
    );

    spine_step #(
        .COLUMNS(COLUMNS)
    ) u_step (
        .clk(clk),
        .rst_n(compute_rst_n),
        .start_step(start_step),
        .own_load(own_load),
        .own_atom(own_atom),
        .pass_one_end(pass_one_end),
        .pass_two_end(pass_two_end),
        .fprime_coming(fprime_coming),
        .step_end(step_end),
        .stream_load(stream_load),
        .phase(phase),
        .discard(discard),
        .discard_next(discard_next),
        .step_active(step_active),
        .step_active_next(step_active_next),
        .own_complete(own_complete),
        .own_complete_next(own_complete_next),
        .pass_one_done_next(pass_one_done_next),
        .pass_two_done_next(pass_two_done_next),
        .stream_one_enable(stream_one_enable),
        .stream_two_enable(stream_two_enable),
        .drain_one_enable(drain_one_enable),
        .drain_two_enable(drain_two_enable),
        .since_launch(since_launch)
    );

    sram_256x128 u_list_a (
        .clk(clk),
        .enable(list_a_enable),
        .write(list_a_write),
        .address(list_a_address),
        .write_data(word_data),
        .read_data(list_a_read_data)
    );

    sram_256x128 u_list_b (
        .clk(clk),
        .enable(list_b_enable),
        .write(list_b_write),
        .address(list_b_address),
        .write_data(word_data),
        .read_data(list_b_read_data)
    );

    spine_record_bus u_record_bus (
        .clk(clk),
        .rst_n(compute_rst_n),
        .stream_load(stream_load),
        .stream_from_b(stream_from_b),
        .list_a_read_data(list_a_read_data),
        .list_b_read_data(list_b_read_data),
        .stream_load_next(stream_load_next),
        .fprime_load(fprime_load),
        .fprime_row(fprime_row),
        .fprime_load_next(fprime_load_next),
        .fprime_row_next(fprime_row_next),
        .fprime_atom(fprime_atom),
        .fprime_value(fprime_value),
        .own_load(own_load),
        .own_record(word_data),
        .config_pending(config_pending),
        .config_arriving(config_arriving),
        .config_cutoff(config_cutoff),
        .config_shift(config_shift),
        .config_launch(config_launch),
        .drain_load(drain_load),
        .drain_column(drain_column),
        .drain_select(drain_select),
        .bus_busy_next(bus_busy_next),
        .row_valid(row_valid),
        .row_data(row_data),
        .row_reset_n(row_reset_n)
    );

    // table SRAMs and their ports
    wire [3:0] table_enable;
    wire [3:0] table_write;
    wire [31:0] table_address;
    wire [511:0] table_read_data;

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_port
            spine_table_port u_port (
                .clk(clk),
                .rst_n(compute_rst_n),
                .scan_en(scan_en),
                .request_valid(request_valid[r]),
                .request_col(request_col[2 * r +: 2]),
                .request_index(request_index[7 * r +: 7]),
                .embed_read(embed_read[r]),
                .embed_index(embed_index),
                .write_request(table_write_request[r]),
                .write_index(transfer_index),
                .write_grant(table_write_grant[r]),
                .sram_enable(table_enable[r]),
                .sram_write(table_write[r]),
                .sram_address(table_address[8 * r +: 8]),
                .sram_read_data(table_read_data[128 * r +: 128]),
                .coef_valid(coef_valid[r]),
                .coef_col(coef_col[2 * r +: 2]),
                .coef_data(coef_data[128 * r +: 128])
            );
        end
    endgenerate

    sram_256x128 u_table0 (
        .clk(clk),
        .enable(table_enable[0]),
        .write(table_write[0]),
        .address(table_address[7:0]),
        .write_data(transfer_data),
        .read_data(table_read_data[127:0])
    );

    sram_256x128 u_table1 (
        .clk(clk),
        .enable(table_enable[1]),
        .write(table_write[1]),
        .address(table_address[15:8]),
        .write_data(transfer_data),
        .read_data(table_read_data[255:128])
    );

    sram_256x128 u_table2 (
        .clk(clk),
        .enable(table_enable[2]),
        .write(table_write[2]),
        .address(table_address[23:16]),
        .write_data(transfer_data),
        .read_data(table_read_data[383:256])
    );

    sram_256x128 u_table3 (
        .clk(clk),
        .enable(table_enable[3]),
        .write(table_write[3]),
        .address(table_address[31:24]),
        .write_data(transfer_data),
        .read_data(table_read_data[511:384])
    );

    spine_embedding u_embedding (
        .clk(clk),
        .rst_n(compute_rst_n),
        .density_valid(density_valid),
        .density_atom(density_atom),
        .density_value(density_value),
        .eshift(config_eshift),
        .embed_read(embed_read),
        .embed_index(embed_index),
        .table_data({table_read_data[447:384], table_read_data[319:256], table_read_data[191:128], table_read_data[63:0]}),
        .fprime_coming(fprime_coming),
        .fprime_load_next(fprime_load_next),
        .fprime_row_next(fprime_row_next),
        .fprime_load(fprime_load),
        .fprime_row(fprime_row),
        .fprime_atom(fprime_atom),
        .fprime_value(fprime_value),
        .clamp_event(clamp_event),
        .sat_event(embed_sat_event)
    );

    spine_drain #(
        .COLUMNS(COLUMNS)
    ) u_drain (
        .clk(clk),
        .rst_n(compute_rst_n),
        .start_step(start_step),
        .drain_one_enable(drain_one_enable),
        .drain_two_enable(drain_two_enable),
        .since_launch(since_launch),
        .bus_busy_next(bus_busy_next),
        .drain_load(drain_load),
        .drain_column(drain_column),
        .drain_select(drain_select)
    );

    spine_output #(
        .COLUMNS(COLUMNS)
    ) u_output (
        .clk(clk),
        .rst_n(compute_rst_n),
        .scan_en(scan_en),
        .start_step(start_step),
        .res_in_valid(result_valid),
        .res_in_col(result_col),
        .res_in_kind(result_kind),
        .res_in_sat(result_sat),
        .res_in_data(result_data),
        .density_valid(density_valid),
        .density_atom(density_atom),
        .density_value(density_value),
        .sat_event(result_sat_event),
        .own_load(own_load),
        .own_record(word_data),
        .fprime_load(fprime_load),
        .fprime_atom(fprime_atom),
        .fprime_value(fprime_value),
        .fab_out_valid(fab_out_valid),
        .fab_out_data(fab_out_data),
        .fab_out_ready(fab_out_ready),
        .port_rst_n(rst_n),
        .step_end(step_end)
    );

    spine_crossing u_crossing (
        .clk(clk),
        .rst_n(compute_rst_n),
        .ring_reset_n(ring_reset_in_compute_n),
        .transfer_request(transfer_request),
        .transfer_config(transfer_config),
        .transfer_data(transfer_data),
        .transfer_mask(transfer_mask),
        .transfer_acknowledge(transfer_acknowledge),
        .table_write_request(table_write_request),
        .table_write_grant(table_write_grant),
        .config_launch(config_launch),
        .config_pending(config_pending),
        .config_arriving(config_arriving),
        .cutoff(config_cutoff),
        .shift(config_shift),
        .eshift(config_eshift),
        .configured_next(configured_next),
        .clamp_event(clamp_event),
        .sat_event(embed_sat_event || result_sat_event),
        .clamp_request(clamp_request),
        .sat_request(sat_request),
        .clamp_acknowledge(clamp_acknowledge),
        .sat_acknowledge(sat_acknowledge)
    );

    spine_ring_node u_ring_node (
        .ring_clk(ring_clk),
        .rst_n(ring_side_rst_n),
        .scan_en(scan_en),
        .compute_reset_n(compute_reset_in_ring_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .transfer_request(transfer_request),
        .transfer_config(transfer_config),
        .transfer_data(transfer_data),
        .transfer_index(transfer_index),
        .transfer_mask(transfer_mask),
        .transfer_acknowledge(transfer_acknowledge),
        .clamp_request(clamp_request),
        .sat_request(sat_request),
        .clamp_acknowledge(clamp_acknowledge),
        .sat_acknowledge(sat_acknowledge)
    );

    // rows 0 to 2 meet the spine directly
    assign edge_reset_n[2:0] = row_reset_n[2:0];
    assign edge_rec_valid[2:0] = row_valid[2:0];
    assign edge_rec_data[383:0] = row_data[383:0];
    assign edge_coef_valid[2:0] = coef_valid[2:0];
    assign edge_coef_col[5:0] = coef_col[5:0];
    assign edge_coef_data[383:0] = coef_data[383:0];
    assign request_valid[2:0] = edge_req_valid[2:0];
    assign request_col[5:0] = edge_req_col[5:0];
    assign request_index[20:0] = edge_req_index[20:0];
    assign result_valid[2:0] = edge_res_valid[2:0];
    assign result_col[5:0] = edge_res_col[5:0];
    assign result_kind[5:0] = edge_res_kind[5:0];
    assign result_sat[2:0] = edge_res_sat[2:0];
    assign result_data[143:0] = edge_res_data[143:0];

    // row 3 through the bend
    spine_bend u_bend (
        .clk(clk),
        .rst_in_n(row_reset_n[3]),
        .rst_out_n(edge_reset_n[3]),
        .rec_in_valid(row_valid[3]),
        .rec_in_data(row_data[511:384]),
        .rec_out_valid(edge_rec_valid[3]),
        .rec_out_data(edge_rec_data[511:384]),
        .coef_in_valid(coef_valid[3]),
        .coef_in_col(coef_col[7:6]),
        .coef_in_data(coef_data[511:384]),
        .coef_out_valid(edge_coef_valid[3]),
        .coef_out_col(edge_coef_col[7:6]),
        .coef_out_data(edge_coef_data[511:384]),
        .req_in_valid(edge_req_valid[3]),
        .req_in_col(edge_req_col[7:6]),
        .req_in_index(edge_req_index[27:21]),
        .req_out_valid(request_valid[3]),
        .req_out_col(request_col[7:6]),
        .req_out_index(request_index[27:21]),
        .res_in_valid(edge_res_valid[3]),
        .res_in_col(edge_res_col[7:6]),
        .res_in_kind(edge_res_kind[7:6]),
        .res_in_sat(edge_res_sat[3]),
        .res_in_data(edge_res_data[191:144]),
        .res_out_valid(result_valid[3]),
        .res_out_col(result_col[7:6]),
        .res_out_kind(result_kind[7:6]),
        .res_out_sat(result_sat[3]),
        .res_out_data(result_data[191:144])
    );

    // tile array, buses indexed by the column that receives them
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_row
            wire [COLUMNS:0] reset_chain;
            wire [COLUMNS:0] rec_valid;
            wire [128 * (COLUMNS + 1) - 1:0] rec_data;
            wire [COLUMNS:0] coef_valid_chain;
            wire [2 * (COLUMNS + 1) - 1:0] coef_col_chain;
            wire [128 * (COLUMNS + 1) - 1:0] coef_data_chain;
            wire [COLUMNS:0] req_valid;
            wire [2 * (COLUMNS + 1) - 1:0] req_col;
            wire [7 * (COLUMNS + 1) - 1:0] req_index;
            wire [COLUMNS:0] res_valid;
            wire [2 * (COLUMNS + 1) - 1:0] res_col;
            wire [2 * (COLUMNS + 1) - 1:0] res_kind;
            wire [COLUMNS:0] res_sat;
            wire [48 * (COLUMNS + 1) - 1:0] res_data;
            wire [8 * (COLUMNS + 1) - 1:0] scan_chain;

            assign reset_chain[0] = edge_reset_n[r];
            assign rec_valid[0] = edge_rec_valid[r];
            assign rec_data[127:0] = edge_rec_data[128 * r +: 128];
            assign coef_valid_chain[0] = edge_coef_valid[r];
            assign coef_col_chain[1:0] = edge_coef_col[2 * r +: 2];
            assign coef_data_chain[127:0] = edge_coef_data[128 * r +: 128];
            assign scan_chain[7:0] = scan_in[8 * r +: 8];

            // nothing enters from the east of the last column
            assign req_valid[COLUMNS] = 1'b0;
            assign req_col[2 * COLUMNS +: 2] = 2'd0;
            assign req_index[7 * COLUMNS +: 7] = 7'd0;
            assign res_valid[COLUMNS] = 1'b0;
            assign res_col[2 * COLUMNS +: 2] = 2'd0;
            assign res_kind[2 * COLUMNS +: 2] = 2'd0;
            assign res_sat[COLUMNS] = 1'b0;
            assign res_data[48 * COLUMNS +: 48] = 48'd0;

            assign edge_req_valid[r] = req_valid[0];
            assign edge_req_col[2 * r +: 2] = req_col[1:0];
            assign edge_req_index[7 * r +: 7] = req_index[6:0];
            assign edge_res_valid[r] = res_valid[0];
            assign edge_res_col[2 * r +: 2] = res_col[1:0];
            assign edge_res_kind[2 * r +: 2] = res_kind[1:0];
            assign edge_res_sat[r] = res_sat[0];
            assign edge_res_data[48 * r +: 48] = res_data[47:0];
            assign row_scan_out[8 * r +: 8] = scan_chain[8 * COLUMNS +: 8];

            genvar c;
            for (c = 0; c < COLUMNS; c = c + 1) begin : g_col
                wire [1:0] column = c;

                eam_tile u_tile (
                    .clk(clk),
                    .rst_n(reset_chain[c]),
                    .rst_out_n(reset_chain[c + 1]),
                    .rec_in_valid(rec_valid[c]),
                    .rec_in_data(rec_data[128 * c +: 128]),
                    .rec_out_valid(rec_valid[c + 1]),
                    .rec_out_data(rec_data[128 * (c + 1) +: 128]),
                    .coef_in_valid(coef_valid_chain[c]),
                    .coef_in_col(coef_col_chain[2 * c +: 2]),
                    .coef_in_data(coef_data_chain[128 * c +: 128]),
                    .coef_out_valid(coef_valid_chain[c + 1]),
                    .coef_out_col(coef_col_chain[2 * (c + 1) +: 2]),
                    .coef_out_data(coef_data_chain[128 * (c + 1) +: 128]),
                    .req_in_valid(req_valid[c + 1]),
                    .req_in_col(req_col[2 * (c + 1) +: 2]),
                    .req_in_index(req_index[7 * (c + 1) +: 7]),
                    .req_out_valid(req_valid[c]),
                    .req_out_col(req_col[2 * c +: 2]),
                    .req_out_index(req_index[7 * c +: 7]),
                    .res_in_valid(res_valid[c + 1]),
                    .res_in_col(res_col[2 * (c + 1) +: 2]),
                    .res_in_kind(res_kind[2 * (c + 1) +: 2]),
                    .res_in_sat(res_sat[c + 1]),
                    .res_in_data(res_data[48 * (c + 1) +: 48]),
                    .res_out_valid(res_valid[c]),
                    .res_out_col(res_col[2 * c +: 2]),
                    .res_out_kind(res_kind[2 * c +: 2]),
                    .res_out_sat(res_sat[c]),
                    .res_out_data(res_data[48 * c +: 48]),
                    .tile_col(column),
                    .scan_en(scan_en),
                    .scan_in(scan_chain[8 * c +: 8]),
                    .scan_out(scan_chain[8 * (c + 1) +: 8])
                );
            end
        end
    endgenerate

endmodule
