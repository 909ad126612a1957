diff -ruN a/model/pebble_trk_model.py b/model/pebble_trk_model.py
--- a/model/pebble_trk_model.py
+++ b/model/pebble_trk_model.py
@@ -174,13 +174,15 @@
 
 
 class Record:
-    def __init__(self, slot, row, col, age, conf, frame, sad, edge, last_read, start, passes, trailer):
+    def __init__(self, slot, row, col, age, conf, frame, displacement, sad, edge, last_read, start, passes,
+                 trailer):
         self.slot = slot
         self.row = row
         self.col = col
         self.age = age
         self.conf = conf
         self.frame = frame
+        self.displacement = displacement
         self.sad = sad
         self.edge = edge
         self.last_read = last_read
@@ -190,11 +192,13 @@
 
     def word(self):
         return (self.slot << 58 | self.row << 52 | self.col << 44 | self.age << 36
-                | self.conf << 32 | (self.frame & 0xFF) << 24 | self.sad)
+                | self.conf << 32 | (self.frame & 0xFF) << 24 | (self.displacement & 0xFF) << 14
+                | self.sad)
 
     def __repr__(self):
-        return ("Record(slot=%d row=%d col=%d age=%d conf=%d frame=%d sad=%d edge=%d)"
-                % (self.slot, self.row, self.col, self.age, self.conf, self.frame, self.sad, self.edge))
+        return ("Record(slot=%d row=%d col=%d age=%d conf=%d frame=%d displacement=%d sad=%d edge=%d)"
+                % (self.slot, self.row, self.col, self.age, self.conf, self.frame, self.displacement, self.sad,
+                   self.edge))
 
 
 class Entry:
@@ -436,7 +440,7 @@
                 self.templates[slot] = block(band, row, col)
                 live_next.add(slot)
                 self.records.append(Record(
-                    slot, row, col, age, conf, number, value,
+                    slot, row, col, age, conf, number, effective, value,
                     edge=start + 8 * (last_pass + 1) + RECORD_AFTER_PASS,
                     last_read=start + 8 * last_pass + 7 - LATE_READ_LEAD,
                     start=start, passes=last_pass + 1, trailer=t_trailer))
diff -ruN a/model/test_pebble_trk_model.py b/model/test_pebble_trk_model.py
--- a/model/test_pebble_trk_model.py
+++ b/model/test_pebble_trk_model.py
@@ -213,6 +213,27 @@
         self.assertEqual([r for r in driver.core.records if r.frame == 1], [])
         self.assertEqual(driver.core.counts.malformed, 1)
 
+    def test_record_displacement(self):
+        band = textured_band()
+        moved = [0] * (2 * m.BAND_COLS) + band[:-2 * m.BAND_COLS]
+        driver = Driver()
+        driver.idle(256)
+        driver.frame(0, band, [(30, 30)])
+        driver.idle(60)
+        driver.word(0xA5000004)
+        driver.idle(256)
+        self.assertEqual(driver.core.pending_displacement, 4)
+        driver.frame(-2, moved)
+        record = driver.core.records[-1]
+        self.assertEqual((record.row, record.col, record.sad, record.displacement), (32, 30, 0, 2))
+        driver.idle(m.ready_cycles(1, 0) + 1)
+        driver.frame(-1, band)
+        record = driver.core.records[-1]
+        self.assertEqual((record.row, record.sad, record.displacement), (30, 0, -1))
+        self.assertEqual((record.word() >> 14) & 0xFF, 0xFF)
+        self.assertEqual((record.word() >> 22) & 0x3, 0)
+        self.assertEqual(record.word() & 0x3FFF, 0)
+
     def test_full_table_drops(self):
         band = textured_band()
         driver = Driver()
diff -ruN a/rtl/pebble_trk.sv b/rtl/pebble_trk.sv
--- a/rtl/pebble_trk.sv
+++ b/rtl/pebble_trk.sv
@@ -158,6 +158,7 @@
   logic [8:0] cur_row_valid;
   logic [4:0] cur_col_valid;
   logic [2:0] cur_last_pass;
+  logic signed [7:0] frame_disp;
   logic next_valid;
   logic next_none;
   logic [1:0] next_seq;
@@ -201,6 +202,7 @@
     .cur_row_valid(cur_row_valid),
     .cur_col_valid(cur_col_valid),
     .cur_last_pass(cur_last_pass),
+    .frame_disp(frame_disp),
     .next_valid(next_valid),
     .next_none(next_none),
     .next_seq(next_seq),
@@ -499,6 +501,7 @@
     .rec_age(rec_age),
     .rec_conf(rec_conf),
     .rec_frame(track_frame),
+    .rec_disp(frame_disp),
     .rec_sad(rec_sad),
     .out_valid(out_valid),
     .out_data(out_data)
diff -ruN a/rtl/trk_out.sv b/rtl/trk_out.sv
--- a/rtl/trk_out.sv
+++ b/rtl/trk_out.sv
@@ -8,6 +8,7 @@
   input  logic [7:0] rec_age,
   input  logic [3:0] rec_conf,
   input  logic [7:0] rec_frame,
+  input  logic [7:0] rec_disp,
   input  logic [13:0] rec_sad,
   output logic out_valid,
   output logic [63:0] out_data
@@ -15,7 +16,7 @@
 
   logic [63:0] record;
 
-  assign record = {rec_slot, rec_row, rec_col, rec_age, rec_conf, rec_frame, 10'd0, rec_sad};
+  assign record = {rec_slot, rec_row, rec_col, rec_age, rec_conf, rec_frame, 2'd0, rec_disp, rec_sad};
 
   // record registers at the east edge
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/trk_predict.sv b/rtl/trk_predict.sv
--- a/rtl/trk_predict.sv
+++ b/rtl/trk_predict.sv
@@ -36,6 +36,7 @@
   output logic [8:0] cur_row_valid,
   output logic [4:0] cur_col_valid,
   output logic [2:0] cur_last_pass,
+  output logic signed [7:0] frame_disp,
 
   output logic next_valid,
   output logic next_none,
@@ -73,6 +74,7 @@
   logic signed [7:0] displacement;
 
   assign frame_start = frame_state == FRAME_IDLE && track_go;
+  assign frame_disp = displacement;
   assign busy = frame_state != FRAME_IDLE;
   assign boundary = frame_state != FRAME_IDLE && 7'(phase) == 7'(P - 1);
   assign template_load = next_valid || predict_state != LOOK;
diff -ruN a/tb/pebble_trk_tb.sv b/tb/pebble_trk_tb.sv
--- a/tb/pebble_trk_tb.sv
+++ b/tb/pebble_trk_tb.sv
@@ -169,7 +169,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("max_errors=%d", max_errors));
     void'($value$plusargs("test=%s", test));
-    folder = {"tests/cases/", test, "/"};
+    folder = {"build/eco/tests/cases/", test, "/"};
     if (test != "") begin
       $readmemh({folder, "core.hex"}, core_mem);
       $readmemh({folder, "ring.hex"}, ring_mem);
@@ -353,8 +353,10 @@
   // records, sampled a quarter period after each edge
   initial begin : record_monitor
     logic [191:0] expected;
+    logic [63:0] held_data;
     int expected_edge;
     int measured;
+    held_data = '0;
     wait (started);
     forever begin
       @(posedge clk);
@@ -367,6 +369,12 @@
         fail($sformatf("scan_out is %h in function", scan_out));
       if (!rst_n && out_valid !== 1'b0)
         fail("out_valid high while rst_n is low");
+      // between records out_data holds the last one, and zero from a core reset to the first
+      if (!rst_n)
+        held_data = '0;
+      if ((!rst_n || core_acting) && out_valid !== 1'b1 && out_data !== held_data)
+        fail($sformatf("out_data is %h with out_valid low at edge %0d, expected the held %h", out_data, edge_count,
+                       held_data));
       // both low in function, and held from the end of the march to the next core reset
       if (!rst_n) begin
         mbist_done_edge = -1;
@@ -384,8 +392,9 @@
         if (expected[191])
           fail($sformatf("unexpected record %h", out_data));
         else if (out_data !== expected[63:0] || edge_count != expected_edge)
-          fail($sformatf("record %0d is %h at edge %0d, expected %h at edge %0d", record_index, out_data,
-                         edge_count, expected[63:0], expected_edge));
+          fail($sformatf("record %0d is %h at edge %0d, expected %h at edge %0d (displacement field %0d, expected %0d)",
+                         record_index, out_data, edge_count, expected[63:0], expected_edge,
+                         $signed(out_data[21:14]), $signed(expected[21:14])));
         if (!expected[191]) begin
           measured = edge_count - int'(expected[127:96]);
           if (measured > latency_max)
@@ -403,6 +412,7 @@
           end
           record_index++;
         end
+        held_data = out_data;
       end else if (!expected[191] && edge_count > expected_edge) begin
         fail($sformatf("record %0d (%h) missing at edge %0d", record_index, expected[63:0], expected_edge));
         record_index++;
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -201,6 +201,7 @@
             tie_records = [(r.row, r.col) for r in sc.model.records[before:]]
     expect((28, 117) in tie_records and (27, 172) in tie_records, "edges: flat-window ties %s" % tie_records)
     edges_table(sc, shift)
+    edges_displacement(sc, shift)
     stats = sc.model.stats
     for name in ("retired_no_valid_offset", "short_search", "dropped_edge", "missed", "dropped_covered"):
         expect(stats.get(name), "edges: no case of " + name)
@@ -210,6 +211,50 @@
     return sc
 
 
+def edges_displacement(sc, shift):
+    """Large displacements, one of them reached through a pending sum, so that each bit of the
+    records' displacement field takes a value apart from its neighbours."""
+    steps = [(48, 0), (-24, 0), (24, 0), (-10, -30)]
+    for k, (displacement, pending) in enumerate(steps):
+        if pending:
+            belt_scene(sc, shift, 14, 490 + k)
+            sc.frame(pending, words=2000, gap_after=model.IDLE_CYCLES)
+        shift += displacement + pending
+        belt_scene(sc, shift, 14, 480 + k)
+        before = len(sc.model.records)
+        info = sc.frame(displacement)
+        fields = {r.displacement for r in sc.model.records[before:]}
+        expect(info["tracked"] and fields == {displacement + pending},
+               "edges: displacement %d gave records with %s" % (displacement + pending, fields))
+
+    # the only record that sets bit 6 of the field without bit 7 is d = 64 from a track at table row -4,
+    # so a track taken at row 0 misses once at row -4 and is then found at row 56
+    column = 124
+    belt_scene(sc, shift, 14, 484)
+    sc.label(0, column, 12, 14)
+    sc.frame(0, [(0, column)])
+    table = sc.model.tables[sc.model.parity]
+    slots = [s for s in sc.model.live if (table[s].row, table[s].col, table[s].age) == (0, column, 0)]
+    expect(len(slots) == 1, "edges: no track taken at row 0")
+    slot = slots[0]
+
+    shift -= 4
+    belt_scene(sc, shift, 14, 485)
+    sc.frame(-4)
+    entry = sc.model.tables[sc.model.parity][slot]
+    expect(slot in sc.model.live and (entry.row, entry.col, entry.conf) == (-4, column, 3),
+           "edges: slot %d not held at table row -4" % slot)
+
+    shift += 64
+    belt_scene(sc, shift, 14, 486)
+    sc.label(56, column, 12, 14)
+    before = len(sc.model.records)
+    info = sc.frame(64)
+    records = [(r.slot, r.row, r.col, r.sad, (r.word() >> 14) & 0xFF) for r in sc.model.records[before:]]
+    expect(info["tracked"] and records == [(slot, 56, column, 0, 0x40)] and sc.model.live == {slot},
+           "edges: displacement 64 from table row -4 gave %s" % records)
+
+
 # matches one row and column from a candidate on either side, with many bits set in the rows and
 # columns that the distance comparators see; the candidate at trailer index j is covered by COVER[j]
 COVER = [(6, 14, 1), (7, 47, -1), (14, 78, 1), (15, 231, -1), (22, 46, 1), (23, 15, -1), (30, 78, 1),
@@ -623,7 +668,7 @@
         sc.ring_reset(3)
         sc.ring_shift(S_B.pack() << 2 | 0b11, bits=66, ignored=2)
         ring_done(sc)
-        check_frame(sc, 0, 850 + j % 20, cands=())
+        check_frame(sc, j + 1, 850 + j % 20, cands=(), displacement=1)
         sc.ring_at_edge(sc.now())
         sc.ring_shift(S_A.pack())
         sc.read_status()
@@ -689,13 +734,15 @@
         sc.ring_shift(S_A.pack() << 2 | 0b10, bits=66, ignored=2, check=True)
         sc.frame(0, PAIRS[:2])
         ring_done(sc, 20)
-        check_frame(sc, 0, 905 + k, cands=())
+        check_frame(sc, 1, 905 + k, cands=(), displacement=1)
         sc.ring_at_edge(sc.now() + 20)
         sc.read_status()
         ring_done(sc)
         sc.ring_at_edge(sc.now())
         sc.write_settings(S_A)
         ring_done(sc, 20)
+    moved = [r for r in sc.model.records if r.displacement == 1]
+    expect(len(moved) >= 40, "resets: %d records carry a displacement" % len(moved))
     return sc
 
 
