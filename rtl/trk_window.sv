module trk_window
  import trk_pkg::*;
(
  input  logic clk_core,
  input  logic clk,
  input  logic rst_n,

  input  logic [7:0] wr_bank,
  input  logic [7:0] wr_addr,

  output logic [7:0] bank_men,
  output logic [7:0] bank_wen,
  output logic [7:0][7:0] bank_addr,
  input  logic [7:0][63:0] bank_dout,

  input  logic [PHASE_BITS-1:0] phase,
  input  logic boundary,
  input  logic cur_valid,
  input  logic cur_none,
  input  logic [1:0] cur_seq,
  input  logic signed [6:0] cur_row,
  input  logic [7:0] cur_col,
  input  logic [2:0] cur_last_pass,
  input  logic next_valid,
  input  logic next_none,
  input  logic [1:0] next_seq,
  input  logic signed [6:0] next_row,
  input  logic [7:0] next_col,
  input  logic [2:0] next_last_pass,

  output logic [3:0][95:0] sel_rows,

  input  logic job_valid,
  input  logic [5:0] job_slot,
  input  logic [5:0] job_row,
  input  logic [7:0] job_col,
  output logic job_ready,
  input  logic template_load,
  output logic tw_valid,
  output logic [5:0] tw_slot,
  output logic [2:0] tw_row,
  output logic [63:0] tw_data,
  output logic engine_idle,
  output logic engine_busy
);

  localparam int P = REGION_CYCLES;

  // byte i of the result is byte (i + shift) mod 8 of the word
  function automatic logic [63:0] rotate_bytes(logic [63:0] word, logic [2:0] shift);
    logic [127:0] doubled;
    doubled = {word, word} >> {shift, 3'b000};
    return doubled[63:0];
  endfunction

  // region geometry, index 0 current, 1 next
  logic [1:0] reg_valid;
  logic [1:0] reg_none;
  logic [1:0][1:0] reg_seq;
  logic signed [1:0][6:0] reg_row;
  logic [1:0][7:0] reg_col;
  logic [1:0][2:0] reg_last_pass;
  logic [1:0][2:0] reg_words;
  logic [1:0][2:0] reg_shift;
  logic [1:0][4:0] reg_word_base;
  logic [1:0][6:0] reg_last_cycle;

  assign reg_valid = {next_valid, cur_valid};
  assign reg_none = {next_none, cur_none};
  assign reg_seq = {next_seq, cur_seq};
  assign reg_row = {next_row, cur_row};
  assign reg_col = {next_col, cur_col};
  assign reg_last_pass = {next_last_pass, cur_last_pass};

  for (genvar r = 0; r < 2; r++) begin : g_region
    logic signed [8:0] col_origin;
    logic signed [5:0] word_first;

    assign col_origin = $signed({1'b0, reg_col[r]}) - 9'sd2;
    assign word_first = 6'(col_origin >>> 3);
    assign reg_shift[r] = col_origin[2:0];
    assign reg_word_base[r] = word_first[4:0];
    assign reg_last_cycle[r] = {1'b0, reg_last_pass[r], 3'd7};

    for (genvar n = 0; n < 3; n++) begin : g_word
      logic signed [6:0] word_index;

      assign word_index = 7'(word_first) + 7'sd1 * n;
      assign reg_words[r][n] = (word_index >= 0) && (word_index <= 31) && (n < 2 || col_origin[2:0] >= 3'd5);
    end
  end

  // late window of the current region
  logic [1:0] late_count;
  logic [6:0] late_first;
  logic late_phase;
  logic [1:0] late_step;

  assign late_count = 2'(reg_words[0][0]) + 2'(reg_words[0][1]) + 2'(reg_words[0][2]);
  assign late_first = {1'b0, cur_last_pass, 3'd4} - 7'(late_count);
  assign late_phase = (7'(phase) >= late_first) && (7'(phase) <= {1'b0, cur_last_pass, 3'd3});
  assign late_step = 2'(7'(phase) - late_first);

  // last use of each window row when the current region's last pass ends it
  logic [15:0][7:0] last_use_row;

  assign last_use_row = LAST_USE[cur_last_pass*128 +: 128];

  // engine requests per bank
  logic [7:0] seq_busy;
  logic [7:0] engine_grant;
  logic [7:0][7:0] engine_addr;

  // search read tags toward the aligners
  logic [7:0] search_issue;
  logic [7:0] search_half;
  logic [7:0][1:0] search_word;
  logic [7:0][2:0] search_shift;
  logic [7:0][1:0] search_seq;
  logic [7:0][3:0] search_row;

  logic [15:0][95:0] buffer;
  logic [7:0][2:0] tag_valid;
  logic [7:0][2:0] tag_half;
  logic [7:0][2:0][1:0] tag_word;
  logic [7:0][2:0][2:0] tag_shift;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [2:0] row_pointer;
    logic [1:0] word_pointer;

    // rows of this bank, index 2*region + half
    logic [3:0][3:0] window_row;
    logic [3:0][5:0] band_row;
    logic [3:0] occupied;
    logic [3:0] prefetch_need;
    logic [1:0] late_row;
    logic [1:0][6:0] last_cycle;

    for (genvar r = 0; r < 2; r++) begin : g_region
      logic [2:0] low_row;

      assign low_row = 3'(b) - reg_row[r][2:0] + 3'd4;

      for (genvar h = 0; h < 2; h++) begin : g_half
        localparam int I = 2 * r + h;
        logic signed [7:0] band;
        logic [7:0] first_use;
        logic in_band;

        assign window_row[I] = {1'(h), low_row};
        assign band = 8'($signed(reg_row[r])) - 8'sd4 + $signed({4'd0, window_row[I]});
        assign band_row[I] = band[5:0];
        assign in_band = (band >= 0) && (band <= 63);
        assign first_use = FIRST_USE[window_row[I]*8 +: 8];
        assign occupied[I] = reg_valid[r] && !reg_none[r] && in_band && (first_use <= {1'b0, reg_last_cycle[r]});
        assign prefetch_need[I] = occupied[I] && (first_use != {1'b0, reg_last_cycle[r]});

        if (r == 0) begin : g_current
          logic [3:0] late_low;
          logic [3:0] late_high;

          assign late_low = PASS_FIRST_ROW[cur_last_pass*4 +: 4] + 4'd7;
          assign late_high = PASS_LAST_ROW[cur_last_pass*4 +: 4] + 4'd7;
          assign late_row[h] = occupied[I] && (window_row[I] >= late_low) && (window_row[I] <= late_high);
          assign last_cycle[h] = last_use_row[window_row[I]][6:0];
        end
      end
    end

    // prefetch target: first row at or after the pointer that still needs reading
    logic [2:0] target;
    logic has_target;
    logic target_free;
    logic [1:0] target_word;
    logic target_last_word;
    logic [2:0] target_words;
    logic late_now;
    logic late_half;
    logic [1:0] late_word;
    logic prefetch_issue;

    always_comb begin
      target = 3'd4;
      has_target = 1'b0;
      for (int i = 3; i >= 0; i--) begin
        if (prefetch_need[i] && 3'(i) >= row_pointer) begin
          target = 3'(i);
          has_target = 1'b1;
        end
      end
    end

    assign target_words = reg_words[target[1]];
    assign target_free = !target[1] || !occupied[{1'b0, target[0]}] || (7'(phase) + 7'd3 >= last_cycle[target[0]]);

    always_comb begin
      target_word = 2'd2;
      for (int n = 2; n >= 0; n--) begin
        if (target_words[n] && 2'(n) >= word_pointer)
          target_word = 2'(n);
      end
    end

    assign target_last_word = (target_words >> (target_word + 2'd1)) == 3'd0;

    assign late_now = late_phase && (late_row != 2'b00);
    assign late_half = late_row[1];
    assign late_word = reg_words[0][0] ? late_step : late_step + 2'd1;
    assign prefetch_issue = has_target && target_free && !late_now;
    assign seq_busy[b] = late_now || prefetch_issue;

    // pointer update, shifted down by one region at the boundary
    logic [2:0] pointer_after;
    logic [1:0] word_after;

    always_comb begin
      pointer_after = row_pointer;
      word_after = word_pointer;
      if (prefetch_issue) begin
        pointer_after = target_last_word ? target + 3'd1 : target;
        word_after = target_last_word ? 2'd0 : target_word + 2'd1;
      end
      else if (!has_target) begin
        pointer_after = next_valid ? 3'd4 : (row_pointer > 3'd2 ? row_pointer : 3'd2);
        word_after = 2'd0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_pointer <= 3'd0;
        word_pointer <= 2'd0;
      end
      else if (boundary) begin
        row_pointer <= pointer_after >= 3'd2 ? pointer_after - 3'd2 : 3'd0;
        word_pointer <= word_after;
      end
      else begin
        row_pointer <= pointer_after;
        word_pointer <= word_after;
      end
    end

    // read request of this bank
    logic read_request;
    logic [7:0] read_addr;
    logic [1:0] issue_index;
    logic [1:0] issue_word;

    assign issue_index = late_now ? {1'b0, late_half} : target[1:0];
    assign issue_word = late_now ? late_word : target_word;
    assign read_request = late_now || prefetch_issue || engine_grant[b];
    assign read_addr = (late_now || prefetch_issue) ? {band_row[issue_index][5:3], reg_word_base[issue_index[1]] + 5'(issue_word)} : engine_addr[b];

    assign search_issue[b] = late_now || prefetch_issue;
    assign search_half[b] = issue_index[0];
    assign search_word[b] = issue_word;
    assign search_shift[b] = reg_shift[issue_index[1]];
    assign search_seq[b] = reg_seq[issue_index[1]];
    assign search_row[b] = window_row[issue_index];

    // ingest writes share the request registers; reads and writes never meet
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        bank_men[b] <= 1'b0;
        bank_wen[b] <= 1'b0;
        bank_addr[b] <= 8'd0;
      end
      else begin
        bank_men[b] <= read_request || wr_bank[b];
        bank_wen[b] <= wr_bank[b];
        if (read_request || wr_bank[b])
          bank_addr[b] <= wr_bank[b] ? wr_addr : read_addr;
      end
    end

    // aligner: tag travels with the read to the read register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid[b] <= 3'd0;
        tag_half[b] <= 3'd0;
        tag_word[b] <= '0;
        tag_shift[b] <= '0;
      end
      else begin
        tag_valid[b] <= {tag_valid[b][1:0], search_issue[b]};
        tag_half[b] <= {tag_half[b][1:0], search_half[b]};
        tag_word[b] <= {tag_word[b][1:0], search_word[b]};
        tag_shift[b] <= {tag_shift[b][1:0], search_shift[b]};
      end
    end

    // one rotation serves all twelve window columns, which repeat every eight
    logic [63:0] rotated;
    logic [95:0] aligned;
    logic [11:0] byte_enable;

    assign rotated = rotate_bytes(bank_dout[b], tag_shift[b][2]);
    assign aligned = {rotated[31:0], rotated};

    always_comb begin
      for (int x = 0; x < 12; x++)
        byte_enable[x] = tag_valid[b][2] && (2'((x + int'(tag_shift[b][2])) / 8) == tag_word[b][2]);
    end

    for (genvar h = 0; h < 2; h++) begin : g_slot
      logic [95:0] slot_data;

      always_ff @(posedge clk) begin
        for (int x = 0; x < 12; x++) begin
          if (byte_enable[x] && tag_half[b][2] == 1'(h))
            slot_data[8*x +: 8] <= aligned[8*x +: 8];
        end
      end

      assign buffer[8*h + b] = slot_data;
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(wr_bank[b] && read_request)) else $error("bank %0d: read and write in one cycle", b);
        if (boundary)
          assert (!(prefetch_need[0] && pointer_after == 3'd0) && !(prefetch_need[1] && pointer_after <= 3'd1)) else $error("bank %0d: row of the ending region never fetched", b);
      end
    end
`endif
  end

  // four rows of the operand cycle, registered beside the array
  logic [2:0] pass;
  logic [2:0] step;
  logic select_load;

  assign pass = 3'(phase >> 3);
  assign step = phase[2:0];
  assign select_load = cur_valid && !cur_none && (pass <= cur_last_pass);

  for (genvar j = 0; j < 4; j++) begin : g_select
    logic [4:0] row;
    logic [3:0] slot;

    assign row = 5'(PASS_FIRST_ROW[pass*4 +: 4]) + 5'(step) + 5'(j);
    assign slot = {row[3], row[2:0] + cur_row[2:0] + 3'd4};

    always_ff @(posedge clk) begin
      if (select_load)
        sel_rows[j] <= buffer[slot];
    end
  end

  // template fetch engine for refresh and new tracks
  logic [3:0][5:0] queue_slot;
  logic [3:0][5:0] queue_row;
  logic [3:0][7:0] queue_col;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;

  logic engine_active;
  logic [5:0] engine_slot;
  logic [5:0] engine_row;
  logic [7:0] engine_col;
  logic [3:0] engine_step;

  logic two_words;
  logic first_on;
  logic second_on;
  logic [5:0] first_row;
  logic [5:0] second_row;
  logic completes;
  logic blocked;
  logic engine_go;
  logic last_step;
  logic queue_pop;

  assign two_words = engine_col[2:0] != 3'd0;
  assign second_on = engine_active && two_words && engine_step >= 4'd1;
  assign first_on = engine_active && engine_step <= 4'd7;
  assign first_row = engine_row + 6'(engine_step);
  assign second_row = engine_row + 6'(engine_step) - 6'd1;
  assign completes = two_words ? second_on : first_on;

  // the row write reaches the template request register four edges later
  assign blocked = template_load && completes && (7'(phase) >= 7'(P - 15)) && (7'(phase) <= 7'(P - 8));
  assign engine_go = engine_active && !blocked && !(first_on && seq_busy[first_row[2:0]]) && !(second_on && seq_busy[second_row[2:0]]);
  assign last_step = engine_step == (two_words ? 4'd8 : 4'd7);
  assign queue_pop = !engine_active && queue_count != 3'd0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      engine_grant[b] = engine_go && ((first_on && first_row[2:0] == 3'(b)) || (second_on && second_row[2:0] == 3'(b)));
      engine_addr[b] = (second_on && second_row[2:0] == 3'(b)) ? {second_row[5:3], engine_col[7:3] + 5'd1} : {first_row[5:3], engine_col[7:3]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      engine_active <= 1'b0;
      engine_step <= 4'd0;
    end
    else begin
      if (job_valid)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(job_valid) - 3'(queue_pop);
      if (queue_pop) begin
        engine_active <= 1'b1;
        engine_step <= 4'd0;
      end
      else if (engine_go) begin
        engine_active <= !last_step;
        engine_step <= engine_step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      queue_slot[queue_tail] <= job_slot;
      queue_row[queue_tail] <= job_row;
      queue_col[queue_tail] <= job_col;
    end
    if (queue_pop) begin
      engine_slot <= queue_slot[queue_head];
      engine_row <= queue_row[queue_head];
      engine_col <= queue_col[queue_head];
    end
  end

  assign job_ready = (queue_count + 3'(job_valid)) < 3'd3;

  // engine reads travel three edges to the read registers
  logic [2:0] fetch_valid;
  logic [2:0] fetch_first;
  logic [2:0] fetch_complete;
  logic [2:0][2:0] fetch_first_bank;
  logic [2:0][2:0] fetch_second_bank;
  logic [2:0][2:0] fetch_row;
  logic [2:0][2:0] fetch_shift;
  logic [2:0][5:0] fetch_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 3'd0;
    end
    else begin
      fetch_valid <= {fetch_valid[1:0], engine_go};
    end
  end

  always_ff @(posedge clk) begin
    fetch_first <= {fetch_first[1:0], first_on};
    fetch_complete <= {fetch_complete[1:0], completes};
    fetch_first_bank <= {fetch_first_bank[1:0], first_row[2:0]};
    fetch_second_bank <= {fetch_second_bank[1:0], second_row[2:0]};
    fetch_row <= {fetch_row[1:0], two_words ? 3'(engine_step - 4'd1) : 3'(engine_step)};
    fetch_shift <= {fetch_shift[1:0], engine_col[2:0]};
    fetch_slot <= {fetch_slot[1:0], engine_slot};
  end

  logic [63:0] first_rotated;
  logic [63:0] second_rotated;
  logic [63:0] held;
  logic [63:0] merged;

  assign first_rotated = rotate_bytes(bank_dout[fetch_first_bank[2]], fetch_shift[2]);
  assign second_rotated = rotate_bytes(bank_dout[fetch_second_bank[2]], fetch_shift[2]);

  always_comb begin
    for (int i = 0; i < 8; i++)
      merged[8*i +: 8] = (i < 8 - int'(fetch_shift[2])) ? held[8*i +: 8] : second_rotated[8*i +: 8];
  end

  always_ff @(posedge clk) begin
    if (fetch_valid[2] && fetch_first[2])
      held <= first_rotated;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_valid <= 1'b0;
    end
    else begin
      tw_valid <= fetch_valid[2] && fetch_complete[2];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid[2] && fetch_complete[2]) begin
      tw_slot <= fetch_slot[2];
      tw_row <= fetch_row[2];
      tw_data <= fetch_shift[2] == 3'd0 ? first_rotated : merged;
    end
  end

  assign engine_idle = !engine_active && queue_count == 3'd0;
  assign engine_busy = !engine_idle || fetch_valid != 3'd0 || tw_valid;

`ifndef SYNTHESIS
  // every row is complete in the buffer when an operand cycle first selects it
  logic [15:0][1:0] owner_seq;
  logic [15:0][3:0] owner_row;
  logic [15:0][2:0] owner_words;
  logic [7:0][2:0][1:0] tag_seq;
  logic [7:0][2:0][3:0] tag_row;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      tag_seq[b] <= {tag_seq[b][1:0], search_seq[b]};
      tag_row[b] <= {tag_row[b][1:0], search_row[b]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_seq <= '0;
      owner_row <= '0;
      owner_words <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int h = 0; h < 2; h++) begin
          if (tag_valid[b][2] && tag_half[b][2] == 1'(h)) begin
            if (tag_seq[b][2] == owner_seq[8*h + b] && tag_row[b][2] == owner_row[8*h + b]) begin
              owner_words[8*h + b][tag_word[b][2]] <= 1'b1;
            end
            else begin
              owner_seq[8*h + b] <= tag_seq[b][2];
              owner_row[8*h + b] <= tag_row[b][2];
              owner_words[8*h + b] <= 3'b001 << tag_word[b][2];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && select_load) begin
      for (int j = 0; j < 4; j++) begin
        logic [4:0] row;
        logic [3:0] slot;
        logic signed [7:0] band;
        row = 5'(PASS_FIRST_ROW[pass*4 +: 4]) + 5'(step) + 5'(j);
        slot = {row[3], row[2:0] + cur_row[2:0] + 3'd4};
        band = 8'(cur_row) - 8'sd4 + $signed({3'd0, row});
        if (row <= 5'(PASS_LAST_ROW[pass*4 +: 4]) + 5'(step) && band >= 0 && band <= 63)
          assert (owner_seq[slot] == cur_seq && owner_row[slot] == row[3:0] && (owner_words[slot] & reg_words[0]) == reg_words[0]) else $error("window row %0d of region %0d not complete at phase %0d", row, cur_seq, phase);
      end
    end
  end

  // cycle of the latest search read of each region, at the macro edge
  int cycle_count;
  int last_read_cycle [4];

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      cycle_count <= 0;
    else
      cycle_count <= cycle_count + 1;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (search_issue[b])
        last_read_cycle[search_seq[b]] <= cycle_count + 2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(job_valid && queue_count == 3'd4)) else $error("template job queue overflow");
  end
`endif

endmodule
