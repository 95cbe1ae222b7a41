// Scan shift bench of the tile netlist

module scan_shift_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic done;

  scan_shift_domain #(
      .WIDTH(8),
      .NAME("clk")
  ) u_clk (
      .clock(clk),
      .chain_in(scan_in),
      .chain_out(scan_out),
      .done(done)
  );

  eam_tile u_dut (
      .clk(clk),
      .rst_n(1'b1),
      .rec_in_valid(1'b0),
      .rec_in_data(128'd0),
      .coef_in_valid(1'b0),
      .coef_in_col(2'd0),
      .coef_in_data(128'd0),
      .req_in_valid(1'b0),
      .req_in_col(2'd0),
      .req_in_index(7'd0),
      .res_in_valid(1'b0),
      .res_in_col(2'd0),
      .res_in_kind(2'd0),
      .res_in_sat(1'b0),
      .res_in_data(48'd0),
      .tile_col(2'd0),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  initial begin
    wait (done);
    $display("SCAN SIM DONE");
    $finish;
  end

endmodule
