// Scan shift bench of the cluster netlist

module scan_shift_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // chains 38 and 39 shift on ring_clk
  localparam logic [39:0] RING_CHAINS = {2'b11, 38'd0};

  logic clk;
  logic ring_clk;
  logic [39:0] compute_in;
  logic [39:0] ring_in;
  wire [39:0] scan_in;
  wire [39:0] scan_out;
  logic compute_done;
  logic ring_done;

  assign scan_in = (compute_in & ~RING_CHAINS) | (ring_in & RING_CHAINS);

  scan_shift_domain #(
      .WIDTH(40),
      .NAME("clk")
  ) u_clk (
      .clock(clk),
      .chain_in(compute_in),
      .chain_out(scan_out),
      .done(compute_done)
  );

  // Run ring_clk 3 ns behind clk. A chain that mixes the two clocks then
  // usually shows a shorter delay than its flop count.
  scan_shift_domain #(
      .WIDTH(40),
      .NAME("ring_clk"),
      .PHASE_NS(3.0)
  ) u_ring_clk (
      .clock(ring_clk),
      .chain_in(ring_in),
      .chain_out(scan_out),
      .done(ring_done)
  );

  eam_cluster u_dut (
      .clk(clk),
      .ring_clk(ring_clk),
      .rst_n(1'b1),
      .ring_rst_n(1'b1),
      .fab_in_valid(1'b0),
      .fab_in_data(128'd0),
      .fab_out_ready(1'b0),
      .ring_in_valid(1'b0),
      .ring_in_data(32'd0),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  initial begin
    wait (compute_done && ring_done);
    $display("SCAN SIM DONE");
    $finish;
  end

endmodule
