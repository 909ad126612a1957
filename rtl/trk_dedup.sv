module trk_dedup
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic frame_start,
  input  logic [3:0] dist_row,
  input  logic [3:0] dist_col,

  input  logic result_valid,
  input  logic [5:0] result_slot,
  input  logic [1:0] result_seq,
  input  logic result_found,
  input  logic result_confirmed,
  input  logic [5:0] result_match_row,
  input  logic [7:0] result_match_col,
  input  logic [5:0] result_offset,
  input  logic [SAD_BITS-1:0] result_sad,
  input  logic signed [6:0] result_pred_row,
  input  logic [7:0] result_pred_col,
  input  logic [7:0] result_age,
  input  logic [3:0] result_conf_up,
  input  logic [3:0] result_conf_down,
  input  logic result_keep,

  input  logic next_valid,
  input  logic [1:0] next_seq,
  input  logic signed [6:0] next_row,
  input  logic [7:0] next_col,

  input  logic [4:0] cand_count,
  input  logic [15:0][13:0] cand_pos,
  input  logic cand_start,
  output logic cand_done,
  output logic cand_drop,

  input  logic [SLOTS-1:0] live,
  output logic live_clear,
  output logic live_set,
  output logic [5:0] live_slot,

  output logic rec_valid,
  output logic [5:0] rec_slot,
  output logic [1:0] rec_seq,
  output logic [5:0] rec_row,
  output logic [7:0] rec_col,
  output logic [7:0] rec_age,
  output logic [3:0] rec_conf,
  output logic [SAD_BITS-1:0] rec_sad,

  output logic table_write,
  output logic [5:0] table_slot,
  output logic [63:0] table_entry,

  input  logic job_ready,
  output logic job_valid,
  output logic [5:0] job_slot,
  output logic [5:0] job_row,
  output logic [7:0] job_col
);

  function automatic logic near(logic [5:0] row_a, logic [7:0] col_a, logic [5:0] row_b, logic [7:0] col_b, logic [3:0] limit_row, logic [3:0] limit_col);
    logic [5:0] row_distance;
    logic [7:0] col_distance;
    row_distance = (row_a >= row_b) ? row_a - row_b : row_b - row_a;
    col_distance = (col_a >= col_b) ? col_a - col_b : col_b - col_a;
    return (row_distance <= 6'(limit_row)) && (col_distance <= 8'(limit_col));
  endfunction

  function automatic logic [63:0] entry(logic [6:0] row, logic [7:0] col, logic [7:0] age, logic [3:0] conf);
    logic [63:0] word;
    word = '0;
    word[ENTRY_ROW +: 7] = row;
    word[ENTRY_COL +: 8] = col;
    word[ENTRY_AGE +: 8] = age;
    word[ENTRY_CONF +: 4] = conf;
    return word;
  endfunction

  // duplicate set: compare and update close in one cycle
  logic [DUP_ENTRIES-1:0] set_valid;
  logic [DUP_ENTRIES-1:0][5:0] set_row;
  logic [DUP_ENTRIES-1:0][7:0] set_col;
  logic [DUP_ENTRIES-1:0] set_hit;
  logic history_hit;
  logic duplicate;
  logic confirmed;
  logic unique_match;

  for (genvar e = 0; e < DUP_ENTRIES; e++) begin : g_entry
    assign set_hit[e] = set_valid[e] && near(result_match_row, result_match_col, set_row[e], set_col[e], dist_row, dist_col);
  end

  assign confirmed = result_valid && result_confirmed;
  assign duplicate = (set_hit != '0) || history_hit;
  assign unique_match = confirmed && !duplicate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= '0;
    end
    else if (frame_start) begin
      set_valid <= '0;
    end
    else if (unique_match) begin
      set_valid <= {set_valid[DUP_ENTRIES-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (unique_match) begin
      set_row <= {set_row[DUP_ENTRIES-2:0], result_match_row};
      set_col <= {set_col[DUP_ENTRIES-2:0], result_match_col};
    end
  end

  // match history: the oldest non-duplicate matches of the frame, bank by bank
  logic [HISTORY_PORTS-1:0][HISTORY_DEPTH-1:0][13:0] history;
  logic [5:0] write_address;
  logic [1:0] write_bank;
  logic [6:0] write_index;
  logic [HISTORY_PORTS-1:0] write_select;

  assign write_index = 7'(write_address) * 7'(HISTORY_PORTS) + 7'(write_bank);

  for (genvar b = 0; b < HISTORY_PORTS; b++) begin : g_write
    assign write_select[b] = unique_match && (write_bank == 2'(b)) && (write_address < 6'(HISTORY_DEPTH));
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < HISTORY_PORTS; b++) begin
      for (int a = 0; a < HISTORY_DEPTH; a++) begin
        if (write_select[b] && (write_address == 6'(a)))
          history[b][a] <= {result_match_row, result_match_col};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_bank <= '0;
    end
    else if (frame_start) begin
      write_address <= '0;
      write_bank <= '0;
    end
    else if (unique_match) begin
      write_bank <= (write_bank == 2'(HISTORY_PORTS - 1)) ? 2'd0 : write_bank + 2'd1;
      if (write_bank == 2'(HISTORY_PORTS - 1))
        write_address <= write_address + 6'd1;
    end
  end

  // History scan. Each region's offsets are marked near a held match while the region
  // before it runs, from the descriptor onward. At most two matches are made between the
  // descriptor and the region's decision, so the set still holds the newest 14 of those
  // made before the descriptor, and the scan reads only the older ones. The prediction is
  // read from the descriptor, which the predictor holds until the next one, after the scan.
  logic history_claimed;
  logic history_claim;
  logic [6:0] scan_end_next;
  logic [6:0] scan_end;
  logic [5:0] scan_address;
  logic [6:0] scan_index;
  logic scan_buffer;
  logic scan_open;
  logic scan_active;
  logic scan_first;
  logic mark_load;
  logic clk_scan;
  logic [HISTORY_PORTS-1:0] scan_valid;
  logic [HISTORY_PORTS-1:0][OFFSETS-1:0] scan_near;
  logic [OFFSETS-1:0] scan_near_any;
  logic [OFFSETS-1:0] scan_marks;
  logic [1:0][OFFSETS-1:0] near_offsets;
  logic [63:0] result_near;

  assign history_claim = next_valid && !history_claimed;
  assign scan_end_next = (write_index <= 7'(SET_KEEPS)) ? 7'd0 :
                         (write_index - 7'(SET_KEEPS) > 7'(HISTORY_ENTRIES)) ? 7'(HISTORY_ENTRIES) : write_index - 7'(SET_KEEPS);
  assign scan_index = 7'(scan_address) * 7'(HISTORY_PORTS);
  assign mark_load = scan_open && !scan_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_claimed <= 1'b0;
      scan_address <= '0;
      scan_end <= '0;
      scan_open <= 1'b0;
      scan_active <= 1'b0;
      scan_first <= 1'b0;
    end
    else if (frame_start) begin
      history_claimed <= 1'b0;
      scan_address <= '0;
      scan_end <= '0;
      scan_open <= 1'b0;
      scan_active <= 1'b0;
      scan_first <= 1'b0;
    end
    else begin
      history_claimed <= next_valid;
      if (history_claim) begin
        scan_address <= '0;
        scan_end <= scan_end_next;
        scan_open <= 1'b1;
        scan_active <= scan_end_next != 7'd0;
        scan_first <= 1'b1;
      end
      else begin
        if (scan_active) begin
          scan_address <= scan_address + 6'd1;
          scan_active <= scan_index + 7'(HISTORY_PORTS) < scan_end;
          scan_first <= 1'b0;
        end
        if (mark_load)
          scan_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (history_claim)
      scan_buffer <= next_seq[0];
  end

  // offsets within the distances of the held match that each bank reads
  for (genvar b = 0; b < HISTORY_PORTS; b++) begin : g_scan
    logic [13:0] held;
    logic signed [9:0] row_gap;
    logic signed [9:0] col_gap;
    logic signed [9:0] row_low;
    logic signed [9:0] row_high;
    logic signed [9:0] col_low;
    logic signed [9:0] col_high;
    logic [8:0] row_near;
    logic [4:0] col_near;

    // the read chooses among the written entries alone, so no address passes the end
    always_comb begin
      held = '0;
      for (int a = 0; a < HISTORY_DEPTH; a++) begin
        if (scan_address == 6'(a))
          held = history[b][a];
      end
    end
    assign scan_valid[b] = scan_active && (scan_index + 7'(b) < scan_end);
    assign row_gap = $signed({4'd0, held[13:8]}) - 10'(next_row);
    assign col_gap = $signed({2'd0, held[7:0]}) - $signed({2'd0, next_col});
    assign row_low = row_gap - $signed({6'd0, dist_row});
    assign row_high = row_gap + $signed({6'd0, dist_row});
    assign col_low = col_gap - $signed({6'd0, dist_col});
    assign col_high = col_gap + $signed({6'd0, dist_col});

    for (genvar dy = 0; dy < 9; dy++) begin : g_row
      assign row_near[dy] = (row_low <= 10'(dy - 4)) && (row_high >= 10'(dy - 4));
    end

    for (genvar dx = 0; dx < 5; dx++) begin : g_col
      assign col_near[dx] = (col_low <= 10'(dx - 2)) && (col_high >= 10'(dx - 2));
    end

    for (genvar o = 0; o < OFFSETS; o++) begin : g_offset
      assign scan_near[b][o] = scan_valid[b] && row_near[o / 5] && col_near[o % 5];
    end
  end

  always_comb begin
    scan_near_any = '0;
    for (int b = 0; b < HISTORY_PORTS; b++)
      scan_near_any = scan_near_any | scan_near[b];
  end

  // The marks of a scan gather on a clock of their own, which runs only in the scan's
  // cycles: an OR that gathers is not an enable that synthesis can gate.
  trk_clkgate u_cg_scan (
    .clk(clk),
    .enable(scan_active),
    .scan_en(scan_en),
    .gclk(clk_scan)
  );

  always_ff @(posedge clk_scan) begin
    scan_marks <= (scan_first ? '0 : scan_marks) | scan_near_any;
  end

  // Two marks, by the parity of the region's sequence number. A mark is loaded once, at
  // the end of its region's scan, no earlier than the edge at which the region two before
  // takes its decision, and it is only loaded, so that synthesis gates its clock.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (mark_load && (scan_buffer == 1'(m)))
        near_offsets[m] <= scan_first ? '0 : scan_marks;
    end
  end

  assign result_near = 64'(near_offsets[result_seq[0]]);
  assign history_hit = result_near[result_offset];

  // candidate phase
  typedef enum logic [1:0] {
    CAND_IDLE,
    CAND_LOAD,
    CAND_EVAL,
    CAND_HOLD
  } cand_state_t;

  cand_state_t cand_state;
  logic [4:0] cand_index;
  logic [CANDIDATES-1:0] accepted;
  logic [13:0] candidate;
  logic [5:0] cand_row;
  logic [7:0] cand_col;
  logic at_edge;
  logic near_earlier;
  logic [5:0] free_slot;
  logic slot_found;
  logic cand_end;
  logic cand_reject;
  logic cand_accept;

  // candidate comparators: cover marks from every confirmed match, then in the
  // candidate phase the distance of the candidate under test to the accepted ones
  logic [CANDIDATES-1:0] covered;
  logic [CANDIDATES-1:0] cover_hit;
  logic [5:0] probe_row;
  logic [7:0] probe_col;

  assign probe_row = cand_state == CAND_IDLE ? result_match_row : cand_row;
  assign probe_col = cand_state == CAND_IDLE ? result_match_col : cand_col;

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_cover
    assign cover_hit[c] = near(probe_row, probe_col, cand_pos[c][13:8], cand_pos[c][7:0], dist_row, dist_col);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      covered <= '0;
    else if (frame_start)
      covered <= '0;
    else if (confirmed)
      covered <= covered | cover_hit;
  end

  // the candidate under test is registered before its checks, since the 16-way choice and
  // the comparators together missed the clock by 0.73 ns at placement
  always_ff @(posedge clk) begin
    if (cand_state == CAND_LOAD)
      candidate <= cand_pos[cand_index[3:0]];
  end

  assign cand_row = candidate[13:8];
  assign cand_col = candidate[7:0];
  assign at_edge = (cand_row > 6'd56) || (cand_col > 8'd248);

  assign near_earlier = (accepted & cover_hit) != '0;

  // lowest free slot in two levels of eight, since one 64-bit priority chain took the
  // whole cycle at placement
  logic [7:0] group_free;
  logic [7:0][2:0] group_first;
  logic [2:0] free_group;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_free[g] = !(&live[8*g +: 8]);
      group_first[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (!live[8*g + b])
          group_first[g] = 3'(b);
      end
    end
  end

  always_comb begin
    free_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_free[g])
        free_group = 3'(g);
    end
  end

  assign slot_found = group_free != 8'd0;
  assign free_slot = {free_group, group_first[free_group]};

  assign cand_end = cand_state == CAND_EVAL && cand_index == cand_count;
  assign cand_reject = cand_state == CAND_EVAL && !cand_end && (at_edge || covered[cand_index[3:0]] || near_earlier || !slot_found);
  assign cand_accept = cand_state == CAND_EVAL && !cand_end && !cand_reject && job_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_state <= CAND_IDLE;
      cand_index <= 5'd0;
      accepted <= '0;
      cand_done <= 1'b0;
    end
    else if (frame_start) begin
      cand_state <= CAND_IDLE;
      cand_index <= 5'd0;
      accepted <= '0;
      cand_done <= 1'b0;
    end
    else begin
      case (cand_state)
        CAND_IDLE: begin
          if (cand_start)
            cand_state <= CAND_LOAD;
        end
        CAND_LOAD: begin
          cand_state <= CAND_EVAL;
        end
        CAND_EVAL: begin
          if (cand_end) begin
            cand_state <= CAND_IDLE;
            cand_done <= 1'b1;
          end
          else if (cand_reject) begin
            cand_index <= cand_index + 5'd1;
            cand_state <= CAND_LOAD;
          end
          else if (cand_accept) begin
            cand_index <= cand_index + 5'd1;
            accepted[cand_index[3:0]] <= 1'b1;
            cand_state <= CAND_HOLD;
          end
        end
        default: begin
          cand_state <= CAND_LOAD;
        end
      endcase
    end
  end

  // registered outcomes of a region or a candidate
  logic keep_unconfirmed;
  logic retire;

  assign keep_unconfirmed = result_valid && result_found && !result_confirmed && result_keep;
  assign retire = result_valid && !unique_match && !keep_unconfirmed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      table_write <= 1'b0;
      live_clear <= 1'b0;
      live_set <= 1'b0;
      job_valid <= 1'b0;
      cand_drop <= 1'b0;
    end
    else begin
      rec_valid <= unique_match;
      table_write <= unique_match || keep_unconfirmed || cand_accept;
      live_clear <= retire;
      live_set <= cand_accept;
      job_valid <= unique_match || cand_accept;
      cand_drop <= cand_reject;
    end
  end

  always_ff @(posedge clk) begin
    if (unique_match) begin
      rec_slot <= result_slot;
      rec_seq <= result_seq;
      rec_row <= result_match_row;
      rec_col <= result_match_col;
      rec_age <= result_age;
      rec_conf <= result_conf_up;
      rec_sad <= result_sad;
    end
    if (result_valid || cand_accept) begin
      live_slot <= cand_accept ? free_slot : result_slot;
      table_slot <= cand_accept ? free_slot : result_slot;
    end
    if (unique_match)
      table_entry <= entry({1'b0, result_match_row}, result_match_col, result_age, result_conf_up);
    else if (keep_unconfirmed)
      table_entry <= entry(result_pred_row, result_pred_col, result_age, result_conf_down);
    else if (cand_accept)
      table_entry <= entry({1'b0, cand_row}, cand_col, 8'd0, CONF_NEW);
    if (unique_match || cand_accept) begin
      job_slot <= cand_accept ? free_slot : result_slot;
      job_row <= cand_accept ? cand_row : result_match_row;
      job_col <= cand_accept ? cand_col : result_match_col;
    end
  end

`ifndef SYNTHESIS
  // each region's scan end, and the region whose marks each mark holds
  logic [3:0][6:0] scan_covered;
  logic [1:0] scan_region;
  logic [1:0][1:0] mark_region;

  always_ff @(posedge clk) begin
    if (history_claim) begin
      scan_covered[next_seq] <= scan_end_next;
      scan_region <= next_seq;
    end
    if (mark_load)
      mark_region[scan_buffer] <= scan_region;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(result_valid && cand_state != CAND_IDLE)) else $error("region result during the candidate phase");
      assert (!(history_claim && scan_active)) else $error("history scan still running at the next descriptor");
      assert (!(result_valid && mark_region[result_seq[0]] != result_seq)) else $error("marks of another region at a result");
      assert (!(result_valid && result_confirmed && write_index > scan_covered[result_seq] + 7'(DUP_ENTRIES))) else $error("a match outside the set was not scanned");
    end
  end
`endif

endmodule
