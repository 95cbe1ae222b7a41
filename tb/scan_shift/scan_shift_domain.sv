// Scan shift stimulus and sampling for one clock domain

module scan_shift_domain #(
    parameter int WIDTH = 8,
    parameter NAME = "clk",
    parameter real PHASE_NS = 0.0,
    parameter int CYCLE_LIMIT = 8192
) (
    output logic clock,
    output logic [WIDTH-1:0] chain_in,
    input [WIDTH-1:0] chain_out,
    output logic done
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;

  logic [WIDTH-1:0] pattern [0:CYCLE_LIMIT-1];
  string pattern_file;
  string sample_prefix;
  string sample_file;
  int cycles;
  int sample_fd;

  initial begin
    clock = 1'b0;
    chain_in = '0;
    done = 1'b0;

    if (!$value$plusargs("pattern=%s", pattern_file))
      $fatal(1, "no +pattern file");
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles count");
    if (!$value$plusargs("samples=%s", sample_prefix))
      $fatal(1, "no +samples prefix");
    if (cycles < 1 || cycles > CYCLE_LIMIT)
      $fatal(1, "cycle count %0d is outside 1 to %0d", cycles, CYCLE_LIMIT);
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    sample_file = {sample_prefix, "_", NAME, ".txt"};
    sample_fd = $fopen(sample_file, "w");
    if (sample_fd == 0)
      $fatal(1, "cannot write %s", sample_file);

    // apply at 1 ns, sample at 4 ns, rise at 5 ns
    #(PHASE_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1.0;
      chain_in = pattern[cycle];
      #3.0;
      $fdisplay(sample_fd, "%b", chain_out);
      #1.0;
      clock = 1'b1;
      #(PERIOD_NS / 2.0);
      clock = 1'b0;
    end

    $fclose(sample_fd);
    done = 1'b1;
  end

endmodule
