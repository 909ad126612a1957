module trk_match
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [PHASE_BITS-1:0] phase,
  input  logic cur_valid,
  input  logic [5:0] cur_slot,
  input  logic [1:0] cur_seq,
  input  logic signed [6:0] cur_row,
  input  logic [7:0] cur_col,
  input  logic [7:0] cur_age,
  input  logic [3:0] cur_conf,
  input  logic [8:0] cur_row_valid,
  input  logic [4:0] cur_col_valid,
  input  logic [2:0] cur_last_pass,

  input  logic [LANES-1:0][SAD_BITS-1:0] lane_sad,
  input  logic pass_done,
  input  logic [2:0] pass_number,

  input  logic [13:0] sad_threshold,

  output logic result_valid,
  output logic [5:0] result_slot,
  output logic [1:0] result_seq,
  output logic result_found,
  output logic result_confirmed,
  output logic [5:0] result_match_row,
  output logic [7:0] result_match_col,
  output logic [5:0] result_offset,
  output logic [SAD_BITS-1:0] result_sad,
  output logic signed [6:0] result_pred_row,
  output logic [7:0] result_pred_col,
  output logic [7:0] result_age,
  output logic [3:0] result_conf_up,
  output logic [3:0] result_conf_down,
  output logic result_keep
);

  localparam int KEY_BITS = 1 + SAD_BITS + 3 + 6;
  localparam int GROUPS = (LANES + 3) / 4;

  typedef logic [KEY_BITS-1:0] key_t;

  function automatic key_t key_min(key_t a, key_t b);
    return (a <= b) ? a : b;
  endfunction

  // region held from before its first pass result to its decision
  logic [5:0] region_slot;
  logic [1:0] region_seq;
  logic signed [6:0] region_row;
  logic [7:0] region_col;
  logic [7:0] region_age;
  logic [3:0] region_conf;
  logic [8:0] region_row_valid;
  logic [4:0] region_col_valid;
  logic [2:0] region_last_pass;

  always_ff @(posedge clk) begin
    if (cur_valid && 7'(phase) == 7'd8) begin
      region_slot <= cur_slot;
      region_seq <= cur_seq;
      region_row <= cur_row;
      region_col <= cur_col;
      region_age <= cur_age;
      region_conf <= cur_conf;
      region_row_valid <= cur_row_valid;
      region_col_valid <= cur_col_valid;
      region_last_pass <= cur_last_pass;
    end
  end

  // lane keys: masked flag, sad, distance from the prediction, offset
  key_t [LANES-1:0] lane_key;

  for (genvar l = 0; l < LANES; l++) begin : g_key
    always_comb begin
      lane_key[l] = {1'b1, {(KEY_BITS-1){1'b0}}};
      for (int p = 0; p < PASSES; p++) begin
        int offset;
        int distance;
        logic masked;
        offset = p * LANES + l;
        distance = (offset / 5 > 4 ? offset / 5 - 4 : 4 - offset / 5) + (offset % 5 > 2 ? offset % 5 - 2 : 2 - offset % 5);
        masked = (offset >= OFFSETS) || !(region_row_valid[(offset / 5) % 9] && region_col_valid[offset % 5]);
        // a masked lane may have summed unwritten window tiles, so its sum is dropped
        if (pass_number == 3'(p))
          lane_key[l] = masked ? {1'b1, {(KEY_BITS-1){1'b0}}} : {1'b0, lane_sad[l], 3'(distance), 6'(offset)};
      end
    end
  end

  // minimum over lanes in two stages, then merged with the earlier passes
  key_t [GROUPS-1:0] group_key;
  logic group_valid;
  logic [2:0] group_pass;

  for (genvar gi = 0; gi < GROUPS; gi++) begin : g_group
    key_t pair_low;
    key_t pair_high;

    if (4 * gi + 1 < LANES) begin : g_low_pair
      assign pair_low = key_min(lane_key[4*gi], lane_key[4*gi+1]);
    end
    else begin : g_low_single
      assign pair_low = lane_key[4*gi];
    end

    if (4 * gi + 3 < LANES) begin : g_high_pair
      assign pair_high = key_min(lane_key[4*gi+2], lane_key[4*gi+3]);
    end
    else if (4 * gi + 2 < LANES) begin : g_high_single
      assign pair_high = lane_key[4*gi+2];
    end
    else begin : g_high_none
      assign pair_high = {1'b1, {(KEY_BITS-1){1'b0}}};
    end

    always_ff @(posedge clk) begin
      if (pass_done)
        group_key[gi] <= key_min(pair_low, pair_high);
    end
  end

  key_t pass_best;
  key_t best;
  logic best_valid;
  logic best_final;

  always_comb begin
    pass_best = group_key[0];
    for (int gi = 1; gi < GROUPS; gi++)
      pass_best = key_min(pass_best, group_key[gi]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_pass <= 3'd0;
      best_valid <= 1'b0;
      best_final <= 1'b0;
    end
    else begin
      group_valid <= pass_done;
      group_pass <= pass_number;
      best_valid <= group_valid;
      best_final <= group_valid && group_pass == region_last_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid)
      best <= (group_pass == 3'd0) ? pass_best : key_min(best, pass_best);
  end

  // threshold, position and life-cycle figures
  logic [5:0] best_offset;
  logic [3:0] best_dy;
  logic [2:0] best_dx;

  assign best_offset = best[5:0];
  assign best_dy = 4'(best_offset / 6'd5);
  assign best_dx = 3'(best_offset % 6'd5);

  logic signed [7:0] match_row;
  logic [8:0] match_col;

  assign match_row = 8'(region_row) + $signed({4'd0, best_dy}) - 8'sd4;
  assign match_col = {1'b0, region_col} + {6'd0, best_dx} - 9'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= best_valid && best_final;
  end

  always_ff @(posedge clk) begin
    if (best_valid && best_final) begin
      result_slot <= region_slot;
      result_seq <= region_seq;
      result_found <= !best[KEY_BITS-1];
      result_confirmed <= !best[KEY_BITS-1] && (best[KEY_BITS-2 -: SAD_BITS] <= sad_threshold);
      result_match_row <= match_row[5:0];
      result_match_col <= match_col[7:0];
      result_offset <= best_offset;
      result_sad <= best[KEY_BITS-2 -: SAD_BITS];
      result_pred_row <= region_row;
      result_pred_col <= region_col;
      result_age <= (region_age == 8'd255) ? 8'd255 : region_age + 8'd1;
      result_conf_up <= (region_conf == 4'd15) ? 4'd15 : region_conf + 4'd1;
      result_conf_down <= region_conf - 4'd1;
      result_keep <= region_conf > 4'd1;
    end
  end

endmodule
