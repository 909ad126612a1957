`timescale 1ns / 1ps

module pebble_trk_tb;

  localparam int CORE_DEPTH = 16384;
  localparam int RING_DEPTH = 4096;
  localparam int RECORD_DEPTH = 8192;
  localparam real RING_HALF_NS = 25.0;
  localparam real RING_PHASE_NS = 11.3;

  // core stream operations
  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_RESET = 8'h03;
  localparam logic [7:0] OP_MBIST_CHECK = 8'h04;
  localparam logic [7:0] OP_MARK = 8'h05;
  localparam logic [7:0] OP_FILL = 8'h10;
  localparam logic [7:0] OP_TEXTURE = 8'h11;
  localparam logic [7:0] OP_NOISE = 8'h12;
  localparam logic [7:0] OP_SEND = 8'h14;
  localparam logic [7:0] OP_RECT = 8'h15;
  localparam logic [7:0] OP_END = 8'h7f;

  // ring stream operations
  localparam logic [7:0] RING_CYCLES = 8'h01;
  localparam logic [7:0] RING_SHIFT = 8'h02;
  localparam logic [7:0] RING_UPDATE = 8'h03;
  localparam logic [7:0] RING_SHIFT_UPDATE = 8'h04;
  localparam logic [7:0] RING_RESET = 8'h05;
  localparam logic [7:0] RING_STOP = 8'h06;
  localparam logic [7:0] RING_END = 8'h7f;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_data = 32'd0;
  logic out_valid;
  logic [63:0] out_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  pebble_trk dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // run options
  real period_ns = 7.30;
  string test = "";
  string cases = "tests/cases";
  string folder;
  int seed = 1;
  int errors = 0;
  int max_errors = 8;
  string first_error = "";
  bit started = 1'b0;

  logic [127:0] core_mem [0:CORE_DEPTH-1];
  logic [223:0] ring_mem [0:RING_DEPTH-1];
  logic [191:0] record_mem [0:RECORD_DEPTH-1];
  logic [7:0] band [0:16383];

  int edge_count = 0;
  int record_index = 0;
  int records_seen = 0;
  bit core_done = 1'b0;
  bit ring_done = 1'b0;
  bit core_acting = 1'b0;
  int mbist_done_edge = -1;
  logic mbist_fail_seen = 1'b0;

  // figures from the observed records
  int latency_max = -1;
  int steady_first_edge = -1;
  int steady_last_edge = -1;
  int steady_first_start = -1;
  int steady_count = 0;
  int passes_seen = -1;

  task automatic fail(input string reason);
    errors++;
    if (errors == 1)
      first_error = reason;
    if (errors <= max_errors)
      $display("error at %0t ns, edge %0d: %s", $realtime, edge_count, reason);
    if (errors == max_errors)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
    forever #1000;
  endtask

  function automatic logic [7:0] texture(input logic [15:0] row, input logic [15:0] col, input logic [31:0] seed_value);
    logic [31:0] x;
    x = {row, col};
    x = x ^ (seed_value * 32'h9E3779B1);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x[7:0];
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] band_word(input int index);
    return {band[index * 4 + 3], band[index * 4 + 2], band[index * 4 + 1], band[index * 4]};
  endfunction

  function automatic string mark_name(input int id);
    case (id)
      0: return "frame_start_ns";
      1: return "frame_end_ns";
      2: return "track_start_ns";
      default: return "track_end_ns";
    endcase
  endfunction

  function automatic string number(input real value);
    if (value == $floor(value))
      return $sformatf("%0d", $rtoi(value));
    return $sformatf("%0.2f", value);
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    folder = {cases, "/", test, "/"};
    if (test != "") begin
      $readmemh({folder, "core.hex"}, core_mem);
      $readmemh({folder, "ring.hex"}, ring_mem);
      $readmemh({folder, "records.hex"}, record_mem);
    end
    if (test == "") begin
      $display("BENCH FAIL no +test given");
      $finish;
    end else if (core_mem[0][127:120] !== OP_RESET || $isunknown(ring_mem[0]) || $isunknown(record_mem[0])) begin
      $display("BENCH FAIL stimulus for test %s missing or unreadable under %s", test, folder);
      $finish;
    end else if (core_mem[0][95:64] != 32'(trk_pkg::LANES)) begin
      $display("BENCH FAIL stimulus made for LANES=%0d, the design has LANES=%0d; run tests/gen_cases.py",
               core_mem[0][95:64], trk_pkg::LANES);
      $finish;
    end else begin
      started = 1'b1;
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    end
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  // watchdog, from the length of the core stream
  initial begin : watchdog
    longint cycles;
    wait (started);
    cycles = 0;
    for (int i = 0; i < CORE_DEPTH; i++) begin
      if ($isunknown(core_mem[i][127:120]) || core_mem[i][127:120] == OP_END)
        break;
      if (core_mem[i][127:120] inside {OP_WORD, OP_IDLE, OP_RESET, OP_MBIST_CHECK, OP_SEND})
        cycles += core_mem[i][119:96];
    end
    #((cycles + 2000) * period_ns);
    fail("watchdog: the run did not end in time");
    finish_run();
  end

  // core stream
  initial begin : core_stream
    int pc;
    logic [7:0] op;
    int count;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] x;
    int value;
    int row;
    int col;
    wait (started);
    void'($urandom(seed));
    pc = 0;
    forever begin
      {op, count, a, b, c} = {core_mem[pc][127:120], 8'd0, core_mem[pc][119:96], core_mem[pc][95:0]};
      pc++;
      case (op)
        OP_WORD: begin
          repeat (count) begin
            in_valid = 1'b1;
            in_data = c;
            @(negedge clk);
          end
          in_valid = 1'b0;
        end
        OP_IDLE: begin
          repeat (count) begin
            in_valid = 1'b0;
            in_data = $urandom;
            @(negedge clk);
          end
        end
        OP_SEND: begin
          for (int w = 0; w < count; w++) begin
            in_valid = 1'b1;
            in_data = band_word(a + w);
            @(negedge clk);
          end
          in_valid = 1'b0;
        end
        OP_RESET: begin
          in_valid = 1'b0;
          rst_n = 1'b0;
          core_acting = 1'b0;
          #0.1;
          mbist_en = c[0];
          repeat (count) @(negedge clk);
          rst_n = 1'b1;
          fork
            begin
              repeat (3) @(posedge clk);
              core_acting = rst_n;
            end
          join_none
        end
        OP_MBIST_CHECK: begin
          repeat (count) begin
            in_valid = 1'b0;
            @(negedge clk);
          end
          if (mbist_done !== b[0])
            fail($sformatf("mbist_done is %b, expected %b", mbist_done, b[0]));
          else if (mbist_fail !== c[0])
            fail($sformatf("mbist_fail is %b, expected %b", mbist_fail, c[0]));
          else if (b[0])
            $display("mbist done at edge %0d, fail %b", mbist_done_edge, mbist_fail);
        end
        OP_MARK: $display("FIGURE %s %0d", mark_name(c), $rtoi((real'(a) - 0.5) * period_ns + 0.5));
        OP_FILL: begin
          for (int i = 0; i < 16384; i++)
            band[i] = c[7:0];
        end
        OP_RECT: begin
          for (int k = 0; k < b[31:16]; k++) begin
            for (int i = 0; i < b[15:0]; i++) begin
              row = int'($signed(a[31:16])) + k;
              col = int'($signed(a[15:0])) + i;
              if (row >= 0 && row < 64 && col >= 0 && col < 256)
                band[row * 256 + col] = c[7:0];
            end
          end
        end
        OP_TEXTURE: begin
          for (int k = 0; k < b[31:16]; k++) begin
            for (int i = 0; i < b[15:0]; i++) begin
              row = int'($signed(a[31:16])) + k;
              col = int'($signed(a[15:0])) + i;
              if (row >= 0 && row < 64 && col >= 0 && col < 256)
                band[row * 256 + col] = texture(c[31:16] + 16'(k), c[15:0] + 16'(i), 32'(count));
            end
          end
        end
        OP_NOISE: begin
          x = 32'(count);
          for (int i = 0; i < 16384; i++) begin
            x = xorshift(x);
            if (x[3:0] < c[4:0]) begin
              value = int'(band[i]) + int'((x >> 8) % 5) - 2;
              band[i] = value < 0 ? 8'd0 : value > 255 ? 8'd255 : 8'(value);
            end
          end
        end
        OP_END: begin
          core_done = 1'b1;
          repeat (4) @(negedge clk);
          end_checks();
          finish_run();
        end
        default: begin
          fail($sformatf("unknown core stream operation %h at line %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  end

  task automatic end_checks();
    if (!ring_done)
      fail("ring stream not finished when the core stream ended");
    if (record_mem[record_index][191] !== 1'b1)
      fail($sformatf("%0d expected records never came, next at edge %0d",
                     RECORD_DEPTH, record_mem[record_index][95:64]));
    if (test == "full_load") begin
      if (steady_count < 2 || passes_seen < 0 || latency_max < 0)
        fail("full load: no steady-state records to measure");
      else begin
        $display("FIGURE cycles_per_region %s",
                 number(real'(steady_last_edge - steady_first_edge) / real'(steady_count - 1)));
        $display("FIGURE passes %0d", passes_seen);
        $display("FIGURE latency_cycles %0d", latency_max);
      end
    end
    $display("%0d records checked, %0d edges", records_seen, edge_count);
  endtask

  // records, sampled a quarter period after each edge
  initial begin : record_monitor
    logic [191:0] expected;
    logic [63:0] held_data;
    int expected_edge;
    int measured;
    held_data = '0;
    wait (started);
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      expected = record_mem[record_index];
      expected_edge = int'(expected[95:64]);
      if (core_acting && $isunknown({out_valid, mbist_done, mbist_fail, scan_out}))
        fail("unknown value on out_valid, mbist_done, mbist_fail or scan_out");
      if (core_acting && scan_out !== 8'd0)
        fail($sformatf("scan_out is %h in function", scan_out));
      if (!rst_n && out_valid !== 1'b0)
        fail("out_valid high while rst_n is low");
      // between records out_data holds the last one, and zero from a core reset to the first
      if (!rst_n)
        held_data = '0;
      if ((!rst_n || core_acting) && out_valid !== 1'b1 && out_data !== held_data)
        fail($sformatf("out_data is %h with out_valid low at edge %0d, expected the held %h", out_data, edge_count,
                       held_data));
      // both low in function, and held from the end of the march to the next core reset
      if (!rst_n) begin
        mbist_done_edge = -1;
      end else if (core_acting && !mbist_en && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
        fail($sformatf("mbist_done %b and mbist_fail %b in function", mbist_done, mbist_fail));
      end else if (core_acting && mbist_done_edge >= 0 && (mbist_done !== 1'b1 || mbist_fail !== mbist_fail_seen)) begin
        fail($sformatf("mbist_done %b and mbist_fail %b changed after the march ended at edge %0d", mbist_done,
                       mbist_fail, mbist_done_edge));
      end else if (core_acting && mbist_done === 1'b1 && mbist_done_edge < 0) begin
        mbist_done_edge = edge_count;
        mbist_fail_seen = mbist_fail;
      end
      if (out_valid === 1'b1) begin
        records_seen++;
        if (expected[191])
          fail($sformatf("unexpected record %h", out_data));
        else if (out_data !== expected[63:0] || edge_count != expected_edge)
          fail($sformatf("record %0d is %h at edge %0d, expected %h at edge %0d (displacement field %0d, expected %0d)",
                         record_index, out_data, edge_count, expected[63:0], expected_edge,
                         $signed(out_data[21:14]), $signed(expected[21:14])));
        if (!expected[191]) begin
          measured = edge_count - int'(expected[127:96]);
          if (measured > latency_max)
            latency_max = measured;
          if (expected[160]) begin
            if (steady_count == 0) begin
              steady_first_edge = edge_count;
              steady_first_start = int'(expected[159:128]);
              steady_count = 1;
              passes_seen = (edge_count - steady_first_start - 6) / 8;
            end else if (int'(expected[159:128]) - steady_first_start < 4000) begin
              steady_last_edge = edge_count;
              steady_count++;
            end
          end
          record_index++;
        end
        held_data = out_data;
      end else if (!expected[191] && edge_count > expected_edge) begin
        fail($sformatf("record %0d (%h) missing at edge %0d", record_index, expected[63:0], expected_edge));
        record_index++;
      end
    end
  end

  // configuration ring on its own clock
  task automatic ring_cycle(input logic shift, input logic update, input logic data);
    ring_shift = shift;
    ring_update = update;
    ring_in = data;
    #(RING_HALF_NS);
    ring_clk = 1'b1;
    #(RING_HALF_NS);
    ring_clk = 1'b0;
  endtask

  initial begin : ring_stream
    int pc;
    logic [7:0] op;
    int count;
    logic [63:0] mask;
    logic [63:0] din;
    logic [63:0] want;
    logic [63:0] captured;
    wait (started);
    #(RING_PHASE_NS);
    pc = 0;
    forever begin
      op = ring_mem[pc][223:216];
      count = int'(ring_mem[pc][215:192]);
      mask = ring_mem[pc][191:128];
      din = ring_mem[pc][127:64];
      want = ring_mem[pc][63:0];
      pc++;
      case (op)
        RING_CYCLES: repeat (count) ring_cycle(1'b0, 1'b0, 1'b0);
        RING_SHIFT: begin
          captured = 64'd0;
          for (int j = 0; j < count; j++) begin
            if (j < 64)
              captured[j] = ring_out;
            ring_cycle(1'b1, 1'b0, j < 64 ? din[j] : 1'b0);
          end
          if ((captured & mask) !== (want & mask))
            fail($sformatf("ring read %h, expected %h (status %h, expected %h)", captured & mask, want & mask,
                           captured[63:22], want[63:22]));
        end
        RING_UPDATE: ring_cycle(1'b0, 1'b1, 1'b0);
        RING_SHIFT_UPDATE: ring_cycle(1'b1, 1'b1, din[0]);
        RING_RESET: begin
          ring_rst_n = 1'b0;
          repeat (count) ring_cycle(1'b0, 1'b0, 1'b0);
          ring_rst_n = 1'b1;
        end
        RING_STOP: #(real'(count));
        RING_END: begin
          ring_done = 1'b1;
          forever ring_cycle(1'b0, 1'b0, 1'b0);
        end
        default: begin
          fail($sformatf("unknown ring stream operation %h at line %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
