// Row 3 bend registers between the spine and tile (3,0), one stage on every bus.
module spine_bend (
    input clk,
    input rst_in_n,
    output rst_out_n,
    input rec_in_valid,
    input [127:0] rec_in_data,
    output reg rec_out_valid,
    output reg [127:0] rec_out_data,
    input coef_in_valid,
    input [1:0] coef_in_col,
    input [127:0] coef_in_data,
    output reg coef_out_valid,
    output reg [1:0] coef_out_col,
    output reg [127:0] coef_out_data,
    input req_in_valid,
    input [1:0] req_in_col,
    input [6:0] req_in_index,
    output reg req_out_valid,
    output reg [1:0] req_out_col,
    output reg [6:0] req_out_index,
    input res_in_valid,
    input [1:0] res_in_col,
    input [1:0] res_in_kind,
    input res_in_sat,
    input [47:0] res_in_data,
    output reg res_out_valid,
    output reg [1:0] res_out_col,
    output reg [1:0] res_out_kind,
    output reg res_out_sat,
    output reg [47:0] res_out_data
);

    // reset, registered like a tile's
    reg rst_q;

    always @(posedge clk) begin
        rst_q <= rst_in_n;
    end

    assign rst_out_n = rst_q;

    // valid bits
    always @(posedge clk) begin
        if (!rst_q) begin
            rec_out_valid <= 1'b0;
            coef_out_valid <= 1'b0;
            req_out_valid <= 1'b0;
            res_out_valid <= 1'b0;
        end else begin
            rec_out_valid <= rec_in_valid;
            coef_out_valid <= coef_in_valid;
            req_out_valid <= req_in_valid;
            res_out_valid <= res_in_valid;
        end
    end

    // payloads
    always @(posedge clk) begin
        rec_out_data <= rec_in_data;
        coef_out_col <= coef_in_col;
        coef_out_data <= coef_in_data;
        req_out_col <= req_in_col;
        req_out_index <= req_in_index;
        res_out_col <= res_in_col;
        res_out_kind <= res_in_kind;
        res_out_sat <= res_in_sat;
        res_out_data <= res_in_data;
    end

endmodule
