// A netlist of another block, so eam_tile stays unlinked
module eam_tile_core (clk, d, q);
 input clk;
 input d;
 output q;

 DFFHQNx1_ASAP7_75t_L state (.CLK(clk), .D(d), .QN(q));
endmodule
