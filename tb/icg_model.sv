// Behavioural model of the kit's clock gate, for benches built outside sign-off
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input CLK,
  input ENA,
  input SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
