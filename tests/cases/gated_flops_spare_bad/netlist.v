module pebble_trk(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [2:0] d;
  output [2:0] q;
  wire enable;
  wire gated;
  wire low;

  sg13g2_tiehi tie_enable (.L_HI(enable));
  sg13g2_slgcp_1 gate (.GCLK(gated), .GATE(enable), .CLK(clk), .SCE(rst_n));
  sg13g2_sdfrbpq_1 \flop[0]  (.Q(q[0]), .CLK(gated), .D(d[0]), .RESET_B(rst_n), .SCD(d[2]), .SCE(rst_n));
  sg13g2_sdfrbpq_1 \flop[1]  (.Q(q[1]), .CLK(gated), .D(d[1]), .RESET_B(rst_n), .SCD(q[0]), .SCE(rst_n));
  sg13g2_tielo spare_c00_tie (.L_LO(low));
  sg13g2_sdfrbpq_1 spare_c00_flop (.CLK(low), .D(low), .RESET_B(low), .SCD(low), .SCE(low));
  sg13g2_sdfrbpq_1 spare_c01_flop (.Q(q[2]), .CLK(clk), .D(d[2]), .RESET_B(rst_n), .SCD(q[1]), .SCE(rst_n));
endmodule
