`timescale 1ns / 1ps

module mbist_netlist_tb;

  localparam int DONE_EDGE = 2582;
  localparam int HOLD_EDGES = 64;
  localparam int MACROS = 12;
  localparam real HALF_NS = 3.65;
  localparam real RING_HALF_NS = 25.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic mbist_en = 1'b0;
  logic [7:0] scan_out;
  logic out_valid;
  logic [63:0] out_data;
  logic ring_out;
  logic mbist_done;
  logic mbist_fail;

  pebble_trk dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_data(32'd0),
    .out_valid(out_valid),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // every macro model carries a monitor of its BIST port
  bind RM_IHPSG13_1P_256x64_c2_bm_bist mbist_macro_monitor #(.WORDS(256)) bist_monitor (
    .clock(A_BIST_CLK),
    .select(A_BIST_EN),
    .enable(A_BIST_MEN),
    .write(A_BIST_WEN),
    .read(A_BIST_REN),
    .address(8'(A_BIST_ADDR)),
    .data(A_BIST_DIN),
    .function_enable(A_MEN)
  );

  bind RM_IHPSG13_1P_64x64_c2_bm_bist mbist_macro_monitor #(.WORDS(64)) bist_monitor (
    .clock(A_BIST_CLK),
    .select(A_BIST_EN),
    .enable(A_BIST_MEN),
    .write(A_BIST_WEN),
    .read(A_BIST_REN),
    .address(8'(A_BIST_ADDR)),
    .data(A_BIST_DIN),
    .function_enable(A_MEN)
  );

  bit expect_fail = 1'b0;
  int errors = 0;
  int macros_checked = 0;
  int done_edge = -1;
  bit marching = 1'b0;
  event report;

  task automatic fail(input string reason);
    errors++;
    if (errors <= 8)
      $display("error at %0.1f ns: %s", $realtime, reason);
  endtask

  always #(HALF_NS) clk = ~clk;

  initial begin
    #(RING_HALF_NS / 2.0);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  initial begin
    int value;
    if ($value$plusargs("expect_fail=%d", value))
      expect_fail = value != 0;
    $display("mbist expected to end with mbist_fail %0d", expect_fail);

    // mbist_en is set while the core reset is low
    repeat (2) @(negedge clk);
    mbist_en = 1'b1;
    repeat (2) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    marching = 1'b1;

    // sampled half a period after each edge
    for (int edge_index = 1; edge_index <= DONE_EDGE + HOLD_EDGES; edge_index++) begin
      @(negedge clk);
      if ($isunknown({mbist_done, mbist_fail, out_valid, scan_out}))
        fail($sformatf("unknown mbist_done %b, mbist_fail %b, out_valid %b or scan_out %h after edge %0d",
                       mbist_done, mbist_fail, out_valid, scan_out, edge_index));
      if (out_valid !== 1'b0 || scan_out !== 8'd0)
        fail($sformatf("out_valid %b, scan_out %h during MBIST after edge %0d", out_valid, scan_out, edge_index));
      if (mbist_done === 1'b1 && done_edge < 0) begin
        done_edge = edge_index;
        $display("mbist_done rose at edge %0d after rst_n rose, mbist_fail %b", edge_index, mbist_fail);
      end
      if (edge_index < DONE_EDGE && mbist_done !== 1'b0)
        fail($sformatf("mbist_done %b after edge %0d, before edge %0d", mbist_done, edge_index, DONE_EDGE));
      if (edge_index >= DONE_EDGE && (mbist_done !== 1'b1 || mbist_fail !== expect_fail))
        fail($sformatf("mbist_done %b, mbist_fail %b after edge %0d, expected 1 and %b", mbist_done, mbist_fail,
                       edge_index, expect_fail));
    end
    marching = 1'b0;

    // the monitors answer the report event
    ->report;
    #1;
    if (macros_checked != MACROS)
      fail($sformatf("%0d macro monitors reported, expected %0d", macros_checked, MACROS));
    if (done_edge < 0)
      fail("mbist_done never rose");

    $display("FIGURE mbist_done_edge %0d", done_edge);
    if (errors == 0)
      $display("MBIST PASS");
    else
      $error("MBIST FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0 * HALF_NS * (DONE_EDGE + HOLD_EDGES + 200));
    $error("MBIST FAIL watchdog");
    $finish;
  end

endmodule

module mbist_macro_monitor #(
  parameter int WORDS = 256
) (
  input logic clock,
  input logic select,
  input logic enable,
  input logic write,
  input logic read,
  input logic [7:0] address,
  input logic [63:0] data,
  input logic function_enable
);

  // March C- touches every word ten times, five writes and five reads
  localparam int ACCESSES = 10;

  int writes = 0;
  int reads = 0;
  int sessions = 0;
  int function_accesses = 0;
  int bad_data = 0;
  int touched [WORDS];

  initial
    foreach (touched[i])
      touched[i] = 0;

  always @(posedge select)
    if (mbist_netlist_tb.marching)
      sessions++;

  always @(posedge clock) begin
    if (mbist_netlist_tb.marching && function_enable !== 1'b0)
      function_accesses++;
    if (mbist_netlist_tb.marching && select === 1'b1 && enable === 1'b1) begin
      if (write === 1'b1) begin
        writes++;
        if (data !== {64{1'b0}} && data !== {64{1'b1}})
          bad_data++;
      end else if (read === 1'b1) begin
        reads++;
      end
      if (address < WORDS)
        touched[address]++;
    end
  end

  always @(mbist_netlist_tb.report) begin
    int missed;
    missed = 0;
    foreach (touched[i])
      if (touched[i] != ACCESSES)
        missed++;
    $display("macro %m: %0d writes, %0d reads, %0d of %0d words touched %0d times, %0d sessions", writes, reads,
             WORDS - missed, WORDS, ACCESSES, sessions);
    if (writes != WORDS * ACCESSES / 2 || reads != WORDS * ACCESSES / 2 || missed != 0 || sessions != 1)
      mbist_netlist_tb.fail($sformatf("%m did not march every word once"));
    if (function_accesses != 0)
      mbist_netlist_tb.fail($sformatf("%m: %0d functional accesses during MBIST", function_accesses));
    if (bad_data != 0)
      mbist_netlist_tb.fail($sformatf("%m: %0d writes without a solid background", bad_data));
    mbist_netlist_tb.macros_checked++;
  end

endmodule
