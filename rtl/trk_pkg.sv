package trk_pkg;

  // correlation lanes, 8 to 16
  localparam int LANES = 8;

  localparam int OFFSETS = 45;
  localparam int PASSES = (OFFSETS + LANES - 1) / LANES;
  localparam int REGION_CYCLES = 8 * PASSES;

  // band and window
  localparam int BAND_ROWS = 64;
  localparam int BAND_COLS = 256;
  localparam int BANKS = 8;
  localparam int BANK_PAIRS = BANKS / 2;
  localparam int WINDOW_ROWS = 16;
  localparam int WINDOW_COLS = 12;
  localparam int SLOTS = 64;
  localparam int CANDIDATES = 16;
  localparam int DUP_ENTRIES = 16;

  // match history: a match leaves the set only after 16 newer ones, so at most the
  // first 47 of a frame's 63 earlier matches are ever outside it at a decision
  localparam int HISTORY_ENTRIES = SLOTS - DUP_ENTRIES - 1;
  localparam int SET_KEEPS = DUP_ENTRIES - 2;
  localparam int HISTORY_PORTS = (HISTORY_ENTRIES + REGION_CYCLES - 2) / (REGION_CYCLES - 1);
  localparam int HISTORY_DEPTH = (HISTORY_ENTRIES + HISTORY_PORTS - 1) / HISTORY_PORTS;

  // stream tags
  localparam logic [7:0] HEADER_TAG = 8'hA5;
  localparam logic [7:0] COUNT_TAG = 8'h5A;
  localparam int IDLE_CYCLES = 256;
  localparam int DATA_WORDS = 4096;

  // track life cycle
  localparam logic [3:0] CONF_NEW = 4'd4;

  // settings defaults
  localparam logic [13:0] SAD_THRESHOLD_DEFAULT = 14'd1024;
  localparam logic [3:0] DIST_ROW_DEFAULT = 4'd4;
  localparam logic [3:0] DIST_COL_DEFAULT = 4'd4;
  localparam logic [21:0] SETTINGS_DEFAULT = {DIST_COL_DEFAULT, DIST_ROW_DEFAULT, SAD_THRESHOLD_DEFAULT};

  // schedule: first operand cycle of region 0 after the last trailer word
  localparam int TRACK_START_CYCLES = 24;

  // gated units below the root gate
  localparam int UNIT_INGEST = 0;
  localparam int UNIT_TRACK = 1;
  localparam int UNIT_ARRAY = 2;
  localparam int UNIT_MBIST = 3;
  localparam int UNIT_FETCH = 4;
  localparam int UNIT_BANKS = 5;
  localparam int UNIT_TABLES = 6;
  localparam int UNITS = 7;

  // tracking clock sees track_go first at this edge after the last trailer word
  localparam int TRACK_GO_SEEN = 4;

  // region phase counter: zero after the edge before a region's first operand
  localparam int PHASE_BITS = $clog2(REGION_CYCLES);
  localparam int PHASE_START = REGION_CYCLES + TRACK_GO_SEEN - TRACK_START_CYCLES + 1;
  localparam int MAX_PASSES = 6;

  // Pass tables hold a zero entry for every 3-bit pass number beyond the last pass, because the
  // pass and last-pass fields reach 7 and a read past a table's end is undefined.
  localparam int PASS_ENTRIES = 8;

  // track table word
  localparam int ENTRY_ROW = 0;
  localparam int ENTRY_COL = 7;
  localparam int ENTRY_AGE = 15;
  localparam int ENTRY_CONF = 23;

  // record fields
  localparam int SAD_BITS = 14;

  // first and last window rows used by one pass
  function automatic int pass_row_first(int p);
    return (p * LANES) / 5;
  endfunction

  function automatic int pass_row_last(int p);
    int o;
    o = p * LANES + LANES - 1;
    if (o > OFFSETS - 1)
      o = OFFSETS - 1;
    return o / 5;
  endfunction

  // operand cycle (8 * pass + k) of the first use of each window row, 8 bits each
  function automatic logic [16*8-1:0] first_use_table();
    logic [16*8-1:0] table_bits;
    int found;
    for (int w = 0; w < 16; w++) begin
      found = 255;
      for (int p = PASSES - 1; p >= 0; p--) begin
        for (int k = 7; k >= 0; k--) begin
          if (w >= pass_row_first(p) + k && w <= pass_row_last(p) + k)
            found = 8 * p + k;
        end
      end
      table_bits[w*8 +: 8] = found[7:0];
    end
    return table_bits;
  endfunction

  // operand cycle of the last use of each window row when pass g is the last one run
  function automatic logic [PASS_ENTRIES*16*8-1:0] last_use_table();
    logic [PASS_ENTRIES*16*8-1:0] table_bits;
    int found;
    table_bits = '0;
    for (int g = 0; g < PASSES; g++) begin
      for (int w = 0; w < 16; w++) begin
        found = 0;
        for (int p = 0; p <= g; p++) begin
          for (int k = 0; k < 8; k++) begin
            if (w >= pass_row_first(p) + k && w <= pass_row_last(p) + k)
              found = 8 * p + k;
          end
        end
        table_bits[(g*16+w)*8 +: 8] = found[7:0];
      end
    end
    return table_bits;
  endfunction

  localparam logic [16*8-1:0] FIRST_USE = first_use_table();
  localparam logic [PASS_ENTRIES*16*8-1:0] LAST_USE = last_use_table();

  function automatic logic [PASS_ENTRIES*4-1:0] pass_row_table(bit last);
    logic [PASS_ENTRIES*4-1:0] table_bits;
    int row;
    table_bits = '0;
    for (int p = 0; p < PASSES; p++) begin
      row = last ? pass_row_last(p) : pass_row_first(p);
      table_bits[p*4 +: 4] = row[3:0];
    end
    return table_bits;
  endfunction

  localparam logic [PASS_ENTRIES*4-1:0] PASS_FIRST_ROW = pass_row_table(1'b0);
  localparam logic [PASS_ENTRIES*4-1:0] PASS_LAST_ROW = pass_row_table(1'b1);

endpackage
