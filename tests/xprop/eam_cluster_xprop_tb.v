// Four-state reset check of the cluster in Icarus
`timescale 1ns/1ps

module eam_cluster_xprop_tb;

    localparam real CLOCK_NS = 0.889;
    localparam real RING_CLOCK_NS = 10.0;
    localparam real RESET_NS = 40.0;
    localparam integer CHECK_CYCLES = 800;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b1;
    reg ring_rst_n = 1'b1;
    reg fab_in_valid = 1'b0;
    reg [127:0] fab_in_data = 128'd0;
    reg fab_out_ready = 1'b1;
    reg ring_in_valid = 1'b0;
    reg [31:0] ring_in_data = 32'd0;
    reg scan_en = 1'b0;
    reg [39:0] scan_in = 40'd0;

    wire fab_in_ready;
    wire fab_out_valid;
    wire [127:0] fab_out_data;
    wire ring_out_valid;
    wire [31:0] ring_out_data;
    wire [39:0] scan_out;

    eam_cluster dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .fab_in_valid(fab_in_valid),
        .fab_in_data(fab_in_data),
        .fab_in_ready(fab_in_ready),
        .fab_out_valid(fab_out_valid),
        .fab_out_data(fab_out_data),
        .fab_out_ready(fab_out_ready),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #(CLOCK_NS / 2.0) clk = ~clk;

    // ring clock, offset from clk
    initial begin
        #3.217;
        forever #(RING_CLOCK_NS / 2.0) ring_clk = ~ring_clk;
    end

    // watch the control outputs from reset assertion on
    reg checking = 1'b0;
    integer unknown_count = 0;
    integer cycle = 0;

    task check_controls;
        input [8*24-1:0] when;
        begin
            if (checking && ((^{fab_in_ready, fab_out_valid, ring_out_valid}) === 1'bx)) begin
                unknown_count = unknown_count + 1;
                if (unknown_count <= 20)
                    $display("XPROP unknown at %0.3f ns (%0s): fab_in_ready %b fab_out_valid %b ring_out_valid %b",
                             $realtime, when, fab_in_ready, fab_out_valid, ring_out_valid);
            end
        end
    endtask

    always @(fab_in_ready or fab_out_valid or ring_out_valid)
        check_controls("change");

    always @(posedge clk) begin
        cycle = cycle + 1;
        check_controls("clk edge");
    end

    always @(posedge ring_clk)
        check_controls("ring_clk edge");

    initial begin
        if ($test$plusargs("stalled"))
            fab_out_ready = 1'b0;

        // both resets at their minimum length, off the clock edges
        #7.3;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #0.1;
        checking = 1'b1;
        check_controls("reset asserted");
        #(RESET_NS - 0.1);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        cycle = 0;

        wait (cycle == CHECK_CYCLES);
        check_controls("end");
        $display("XPROP %0d compute cycles after release, fab_in_ready %b fab_out_valid %b ring_out_valid %b",
                 CHECK_CYCLES, fab_in_ready, fab_out_valid, ring_out_valid);
        if (unknown_count == 0)
            $display("XPROP PASS");
        else
            $display("XPROP FAIL: %0d unknown samples", unknown_count);
        $finish;
    end

endmodule
