// the bench's ports sampled on the falling edges, for scripts/mutant_trace.py
module port_trace;
  pebble_trk_tb bench ();

  always @(negedge bench.clk)
    $display("PORTS %0t %b %h %b %h %b %b", $time, bench.out_valid, bench.out_data, bench.ring_out, bench.scan_out,
             bench.mbist_done, bench.mbist_fail);

  always @(negedge bench.ring_clk)
    $display("RING %0t %b", $time, bench.ring_out);
endmodule
