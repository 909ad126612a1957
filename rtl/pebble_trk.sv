module pebble_trk
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [31:0] in_data,
  output logic out_valid,
  output logic [63:0] out_data,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_shift,
  input  logic ring_update,
  input  logic ring_in,
  output logic ring_out,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic mbist_en,
  output logic mbist_done,
  output logic mbist_fail
);

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // clocks and resets
  logic clk_core;
  logic [UNITS-1:0] unit_clk;
  logic [BANK_PAIRS-1:0] pair_req;
  logic [BANK_PAIRS-1:0] pair_clk;
  logic [UNITS-1:0] unit_req;
  logic core_rst_n;
  logic mbist_mode;
  logic cap_valid;
  logic [31:0] cap_data;
  logic ctl_open;
  logic [31:0] ctl_data;
  logic xfer_pending;

  trk_clkctl u_clkctl (
    .clk(clk),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mbist_en(mbist_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .cap_valid(cap_valid),
    .cap_data(cap_data),
    .ctl_open(ctl_open),
    .ctl_data(ctl_data),
    .xfer_pending(xfer_pending),
    .unit_req(unit_req),
    .clk_core(clk_core),
    .unit_clk(unit_clk),
    .pair_req(pair_req),
    .pair_clk(pair_clk),
    .rst_n(core_rst_n),
    .mbist_mode(mbist_mode)
  );

  // configuration ring
  logic [21:0] settings_pending;
  logic [39:0] status_counts;

  trk_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n_pin(ring_rst_n),
    .test_mode(test_mode),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .clk(clk),
    .rst_n(core_rst_n),
    .xfer_pending(xfer_pending),
    .settings_pending(settings_pending),
    .status_counts(status_counts)
  );

  // input stage
  logic ingest_req;
  logic [13:0] sad_threshold;
  logic [3:0] dist_row;
  logic [3:0] dist_col;
  logic [7:0] wr_bank;
  logic [7:0] wr_addr;
  logic [3:0][63:0] wr_data;
  logic track_go;
  logic signed [7:0] track_disp;
  logic track_lost;
  logic [7:0] track_frame;
  logic [4:0] cand_count;
  logic [15:0][13:0] cand_pos;
  logic track_done;
  logic cand_drop;

  trk_ingest u_ingest (
    .clk(unit_clk[UNIT_INGEST]),
    .rst_n(core_rst_n),
    .mbist_mode(mbist_mode),
    .scan_en(scan_en),
    .cap_valid(cap_valid),
    .cap_data(cap_data),
    .ctl_open(ctl_open),
    .ctl_data(ctl_data),
    .unit_req(ingest_req),
    .settings_pending(settings_pending),
    .sad_threshold(sad_threshold),
    .dist_row(dist_row),
    .dist_col(dist_col),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .track_go(track_go),
    .track_disp(track_disp),
    .track_lost(track_lost),
    .track_frame(track_frame),
    .cand_count(cand_count),
    .cand_pos(cand_pos),
    .track_done(track_done),
    .cand_drop(cand_drop),
    .status_counts(status_counts)
  );

  // tracker control and prediction
  logic clk_track;
  logic clk_array;
  logic clk_fetch;
  logic track_busy;
  logic frame_start;
  logic table_read;
  logic [5:0] table_read_slot;
  logic [63:0] table_data;
  logic table_flip;
  logic live_clear;
  logic live_set;
  logic [5:0] live_slot;
  logic [SLOTS-1:0] live;
  logic [PHASE_BITS-1:0] phase;
  logic boundary;
  logic template_load;
  logic cand_start;
  logic cand_done;
  logic engine_idle;
  logic engine_busy;

  logic cur_valid;
  logic cur_none;
  logic [1:0] cur_seq;
  logic [5:0] cur_slot;
  logic signed [6:0] cur_row;
  logic [7:0] cur_col;
  logic [7:0] cur_age;
  logic [3:0] cur_conf;
  logic [8:0] cur_row_valid;
  logic [4:0] cur_col_valid;
  logic [2:0] cur_last_pass;
  logic signed [7:0] frame_disp;
  logic next_valid;
  logic next_none;
  logic [1:0] next_seq;
  logic [5:0] next_slot;
  logic signed [6:0] next_row;
  logic [7:0] next_col;
  logic [2:0] next_last_pass;

  assign clk_track = unit_clk[UNIT_TRACK];
  assign clk_array = unit_clk[UNIT_ARRAY];
  assign clk_fetch = unit_clk[UNIT_FETCH];

  trk_predict u_predict (
    .clk(clk_track),
    .rst_n(core_rst_n),
    .track_go(track_go),
    .track_disp(track_disp),
    .track_lost(track_lost),
    .track_done(track_done),
    .busy(track_busy),
    .frame_start(frame_start),
    .table_read(table_read),
    .table_read_slot(table_read_slot),
    .table_data(table_data),
    .table_flip(table_flip),
    .live_clear(live_clear),
    .live_set(live_set),
    .live_slot(live_slot),
    .live(live),
    .phase(phase),
    .boundary(boundary),
    .template_load(template_load),
    .cur_valid(cur_valid),
    .cur_none(cur_none),
    .cur_seq(cur_seq),
    .cur_slot(cur_slot),
    .cur_row(cur_row),
    .cur_col(cur_col),
    .cur_age(cur_age),
    .cur_conf(cur_conf),
    .cur_row_valid(cur_row_valid),
    .cur_col_valid(cur_col_valid),
    .cur_last_pass(cur_last_pass),
    .frame_disp(frame_disp),
    .next_valid(next_valid),
    .next_none(next_none),
    .next_seq(next_seq),
    .next_slot(next_slot),
    .next_row(next_row),
    .next_col(next_col),
    .next_last_pass(next_last_pass),
    .cand_start(cand_start),
    .cand_done(cand_done),
    .engine_idle(engine_idle)
  );

  // the tracker's units run from the header hand-over until the last template write
  logic [7:0] bank_men;
  logic [7:0] bank_wen;
  logic [7:0][7:0] bank_addr;
  logic [7:0][63:0] bank_dout;
  logic track_run;
  logic mbist_req;

  assign track_run = track_go || track_busy || engine_busy;

  always_comb begin
    unit_req = '0;
    unit_req[UNIT_INGEST] = ingest_req;
    unit_req[UNIT_TRACK] = track_run;
    unit_req[UNIT_ARRAY] = track_run;
    unit_req[UNIT_MBIST] = mbist_req;
    unit_req[UNIT_FETCH] = track_run || cap_valid || wr_bank != 8'd0 || bank_men != 8'd0;
    unit_req[UNIT_BANKS] = track_run || cap_valid || wr_bank != 8'd0 || bank_men != 8'd0 || mbist_mode;
    unit_req[UNIT_TABLES] = track_run || mbist_mode;
  end

  // Each bank pair's gate opens for the edge after a cycle with a write request or an
  // access of its own, while the tracker runs, and for MBIST. A write request precedes
  // the access by one cycle and an access the load of its read register, so every edge
  // that a wrapper needs is covered (a_pair_open below).
  always_comb begin
    for (int pair = 0; pair < BANK_PAIRS; pair++) begin
      pair_req[pair] = track_run || mbist_mode || (|wr_bank[2 * pair +: 2]) || (|bank_men[2 * pair +: 2]);
    end
  end

`ifndef SYNTHESIS
  // every bank access and the load of its read register fall on edges that the pair's gate passes
  for (genvar b = 0; b < BANKS; b++) begin : g_pair_check
    always_ff @(posedge clk) begin
      if (core_rst_n && $past(core_rst_n) && !scan_en) begin
        if (bank_men[b]) begin
          a_pair_open : assert (u_clkctl.pair_en[b / 2]) else $error("bank %0d accessed with its pair's clock gated", b);
        end
        if ($past(bank_men[b] && !bank_wen[b])) begin
          a_pair_read : assert (u_clkctl.pair_en[b / 2]) else $error("bank %0d read register loaded with its pair's clock gated", b);
        end
      end
    end
  end

  // a pair that was neither asked for nor accessed, outside tracking and MBIST, is gated
  for (genvar pair = 0; pair < BANK_PAIRS; pair++) begin : g_pair_quiet
    always_ff @(posedge clk) begin
      if (core_rst_n && $past(core_rst_n) && $past(!track_run && !mbist_mode && !(|wr_bank[2 * pair +: 2]) && !(|bank_men[2 * pair +: 2]))) begin
        a_pair_quiet : assert (!u_clkctl.pair_en[pair]) else $error("bank pair %0d clocked with no access", pair);
      end
    end
  end
`endif

  // track table
  logic [1:0] ttab_men;
  logic [1:0] ttab_wen;
  logic [1:0][5:0] ttab_addr;
  logic [63:0] ttab_din;
  logic [1:0][63:0] ttab_dout;
  logic table_write;
  logic [5:0] table_slot;
  logic [63:0] table_entry;

  trk_table u_table (
    .clk(clk_track),
    .rst_n(core_rst_n),
    .flip(table_flip),
    .read(table_read),
    .read_slot(table_read_slot),
    .read_data(table_data),
    .write(table_write),
    .write_slot(table_slot),
    .write_data(table_entry),
    .ttab_men(ttab_men),
    .ttab_wen(ttab_wen),
    .ttab_addr(ttab_addr),
    .ttab_din(ttab_din),
    .ttab_dout(ttab_dout)
  );

  // window fetch
  logic [3:0][95:0] sel_rows;
  logic job_valid;
  logic [5:0] job_slot;
  logic [5:0] job_row;
  logic [7:0] job_col;
  logic job_ready;
  logic tw_valid;
  logic [5:0] tw_slot;
  logic [2:0] tw_row;
  logic [63:0] tw_data;

  trk_window u_window (
    .clk_core(clk_fetch),
    .clk(clk_track),
    .rst_n(core_rst_n),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .bank_men(bank_men),
    .bank_wen(bank_wen),
    .bank_addr(bank_addr),
    .bank_dout(bank_dout),
    .phase(phase),
    .boundary(boundary),
    .cur_valid(cur_valid),
    .cur_none(cur_none),
    .cur_seq(cur_seq),
    .cur_row(cur_row),
    .cur_col(cur_col),
    .cur_last_pass(cur_last_pass),
    .next_valid(next_valid),
    .next_none(next_none),
    .next_seq(next_seq),
    .next_row(next_row),
    .next_col(next_col),
    .next_last_pass(next_last_pass),
    .sel_rows(sel_rows),
    .job_valid(job_valid),
    .job_slot(job_slot),
    .job_row(job_row),
    .job_col(job_col),
    .job_ready(job_ready),
    .template_load(template_load),
    .tw_valid(tw_valid),
    .tw_slot(tw_slot),
    .tw_row(tw_row),
    .tw_data(tw_data),
    .engine_idle(engine_idle),
    .engine_busy(engine_busy)
  );

  // correlation array
  logic [1:0] tmpl_men;
  logic tmpl_wen;
  logic [7:0] tmpl_addr;
  logic [63:0] tmpl_din;
  logic [1:0][63:0] tmpl_dout;
  logic [LANES-1:0][SAD_BITS-1:0] lane_sad;
  logic pass_done;
  logic [2:0] pass_number;

  trk_corr u_corr (
    .clk(clk_array),
    .rst_n(core_rst_n),
    .phase(phase),
    .cur_valid(cur_valid),
    .cur_none(cur_none),
    .cur_last_pass(cur_last_pass),
    .next_valid(next_valid),
    .next_slot(next_slot),
    .sel_rows(sel_rows),
    .tw_valid(tw_valid),
    .tw_slot(tw_slot),
    .tw_row(tw_row),
    .tw_data(tw_data),
    .tmpl_men(tmpl_men),
    .tmpl_wen(tmpl_wen),
    .tmpl_addr(tmpl_addr),
    .tmpl_din(tmpl_din),
    .tmpl_dout(tmpl_dout),
    .lane_sad(lane_sad),
    .pass_done(pass_done),
    .pass_number(pass_number)
  );

  // best match
  logic result_valid;
  logic [5:0] result_slot;
  logic [1:0] result_seq;
  logic result_found;
  logic result_confirmed;
  logic [5:0] result_match_row;
  logic [7:0] result_match_col;
  logic [5:0] result_offset;
  logic [SAD_BITS-1:0] result_sad;
  logic signed [6:0] result_pred_row;
  logic [7:0] result_pred_col;
  logic [7:0] result_age;
  logic [3:0] result_conf_up;
  logic [3:0] result_conf_down;
  logic result_keep;

  trk_match u_match (
    .clk(clk_track),
    .rst_n(core_rst_n),
    .phase(phase),
    .cur_valid(cur_valid),
    .cur_slot(cur_slot),
    .cur_seq(cur_seq),
    .cur_row(cur_row),
    .cur_col(cur_col),
    .cur_age(cur_age),
    .cur_conf(cur_conf),
    .cur_row_valid(cur_row_valid),
    .cur_col_valid(cur_col_valid),
    .cur_last_pass(cur_last_pass),
    .lane_sad(lane_sad),
    .pass_done(pass_done),
    .pass_number(pass_number),
    .sad_threshold(sad_threshold),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_seq(result_seq),
    .result_found(result_found),
    .result_confirmed(result_confirmed),
    .result_match_row(result_match_row),
    .result_match_col(result_match_col),
    .result_offset(result_offset),
    .result_sad(result_sad),
    .result_pred_row(result_pred_row),
    .result_pred_col(result_pred_col),
    .result_age(result_age),
    .result_conf_up(result_conf_up),
    .result_conf_down(result_conf_down),
    .result_keep(result_keep)
  );

  // duplicate suppression and candidates
  logic rec_valid;
  logic [5:0] rec_slot;
  logic [1:0] rec_seq;
  logic [5:0] rec_row;
  logic [7:0] rec_col;
  logic [7:0] rec_age;
  logic [3:0] rec_conf;
  logic [SAD_BITS-1:0] rec_sad;

  trk_dedup u_dedup (
    .clk(clk_track),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .dist_row(dist_row),
    .dist_col(dist_col),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_seq(result_seq),
    .result_found(result_found),
    .result_confirmed(result_confirmed),
    .result_match_row(result_match_row),
    .result_match_col(result_match_col),
    .result_offset(result_offset),
    .result_sad(result_sad),
    .result_pred_row(result_pred_row),
    .result_pred_col(result_pred_col),
    .result_age(result_age),
    .result_conf_up(result_conf_up),
    .result_conf_down(result_conf_down),
    .result_keep(result_keep),
    .next_valid(next_valid),
    .next_seq(next_seq),
    .next_row(next_row),
    .next_col(next_col),
    .cand_count(cand_count),
    .cand_pos(cand_pos),
    .cand_start(cand_start),
    .cand_done(cand_done),
    .cand_drop(cand_drop),
    .live(live),
    .live_clear(live_clear),
    .live_set(live_set),
    .live_slot(live_slot),
    .rec_valid(rec_valid),
    .rec_slot(rec_slot),
    .rec_seq(rec_seq),
    .rec_row(rec_row),
    .rec_col(rec_col),
    .rec_age(rec_age),
    .rec_conf(rec_conf),
    .rec_sad(rec_sad),
    .table_write(table_write),
    .table_slot(table_slot),
    .table_entry(table_entry),
    .job_ready(job_ready),
    .job_valid(job_valid),
    .job_slot(job_slot),
    .job_row(job_row),
    .job_col(job_col)
  );

  // record output at the east edge
  trk_out u_out (
    .clk(clk_track),
    .rst_n(core_rst_n),
    .rec_valid(rec_valid),
    .rec_slot(rec_slot),
    .rec_row(rec_row),
    .rec_col(rec_col),
    .rec_age(rec_age),
    .rec_conf(rec_conf),
    .rec_frame(track_frame),
    .rec_disp(frame_disp),
    .rec_sad(rec_sad),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  // memory BIST
  logic bist_sel;
  logic bist_men_256;
  logic bist_men_64;
  logic bist_wen;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_cmp;
  logic bist_expect;
  logic [11:0] bist_fail;

  trk_mbist u_mbist (
    .clk(unit_clk[UNIT_MBIST]),
    .rst_n(core_rst_n),
    .mbist_mode(mbist_mode),
    .unit_req(mbist_req),
    .bist_sel(bist_sel),
    .bist_men_256(bist_men_256),
    .bist_men_64(bist_men_64),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_cmp(bist_cmp),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // window banks, row r in bank r mod 8; a channel's two banks share its write data
  // The wrappers sit behind unit gates, banks for ingest, fetch and MBIST and the templates and
  // tables for tracking and MBIST, so the north and south macros take no clock during ingest.
  trk_sram_256x64 u_wbank0 (.clk(pair_clk[0]), .rst_n(core_rst_n), .scan_en(scan_en), .men(bank_men[0]), .wen(bank_wen[0]), .addr(bank_addr[0]), .din(wr_data[0]), .dout(bank_dout[0]), .bist_sel(bist_sel), .bist_men(bist_men_256), .bist_wen(bist_wen), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[0]));
  trk_sram_256x64 u_wbank1 (.clk(pair_clk[0]), .rst_n(core_rst_n), .scan_en(scan_en), .men(bank_men[1]), .wen(bank_wen[1]), .addr(bank_addr[1]), .din(wr_data[0]), .dout(bank_dout[1]), .bist_sel(bist_sel), .bist_men(bist_men_256), .bist_wen(bist_wen), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[1]));
  trk_sram_256x64 u_wbank2 (.clk(pair_clk[1]), .rst_n(core_rst_n), .scan_en(scan_en), .men(bank_men[2]), .wen(bank_wen[2]), .addr(bank_addr[2]), .din(wr_data[1]), .dout(bank_dout[2]), .bist_sel(bist_sel), .bist_men(bist_men_256), .bist_wen(bist_wen), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[2]));
  trk_sram_256x64 u_wbank3 (.clk(pair_clk[1]), .rst_n(core_rst_n), .scan_en(scan_en), .men(bank_men[3]), .wen(bank_wen[3]), .addr(bank_addr[3]), .din(wr_data[1]), .dout(bank_dout[3]), .bist_sel(bist_sel), .bist_men(bist_men_256), .bist_wen(bist_wen), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[3]));
  trk_sram_256x64 u_wbank4 (.clk(pair_clk[2]), .rst_n(core_rst_n), .scan_en(scan_en), .men(bank_men[4]), .wen(bank_wen[4]), .addr(bank_addr[4]), .din(wr_data[2]), .dout(bank_dout[4]), .bist_sel(bist_sel), .bist_men(bist_men_256), .bist_wen(bist_wen), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[4]));
  trk_sram_256x64 u_wbank5 (.clk(pair_clk[2]), .rst_n(core_rst_n), .scan_en(scan_en), .men(bank_men[5]), .wen(bank_wen[5]), .addr(bank_addr[5]), .din(wr_data[2]), .dout(bank_dout[5]), .bist_sel(bist_sel), .bist_men(bist_men_256), .bist_wen(bist_wen), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[5]));
  trk_sram_256x64 u_wbank6 (.clk(pair_clk[3]), .rst_n(core_rst_n), .scan_en(scan_en), .men(bank_men[6]), .wen(bank_wen[6]), .addr(bank_addr[6]), .din(wr_data[3]), .dout(bank_dout[6]), .bist_sel(bist_sel), .bist_men(bist_men_256), .bist_wen(bist_wen), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[6]));
  trk_sram_256x64 u_wbank7 (.clk(pair_clk[3]), .rst_n(core_rst_n), .scan_en(scan_en), .men(bank_men[7]), .wen(bank_wen[7]), .addr(bank_addr[7]), .din(wr_data[3]), .dout(bank_dout[7]), .bist_sel(bist_sel), .bist_men(bist_men_256), .bist_wen(bist_wen), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[7]));

  // templates, track t row k in macro t / 32 at address (t mod 32) * 8 + k
  trk_sram_256x64 u_tmpl0 (.clk(unit_clk[UNIT_TABLES]), .rst_n(core_rst_n), .scan_en(scan_en), .men(tmpl_men[0]), .wen(tmpl_wen), .addr(tmpl_addr), .din(tmpl_din), .dout(tmpl_dout[0]), .bist_sel(bist_sel), .bist_men(bist_men_256), .bist_wen(bist_wen), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[8]));
  trk_sram_256x64 u_tmpl1 (.clk(unit_clk[UNIT_TABLES]), .rst_n(core_rst_n), .scan_en(scan_en), .men(tmpl_men[1]), .wen(tmpl_wen), .addr(tmpl_addr), .din(tmpl_din), .dout(tmpl_dout[1]), .bist_sel(bist_sel), .bist_men(bist_men_256), .bist_wen(bist_wen), .bist_addr(bist_addr), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[9]));

  // track table ping-pong
  trk_sram_64x64 u_ttab0 (.clk(unit_clk[UNIT_TABLES]), .rst_n(core_rst_n), .scan_en(scan_en), .men(ttab_men[0]), .wen(ttab_wen[0]), .addr(ttab_addr[0]), .din(ttab_din), .dout(ttab_dout[0]), .bist_sel(bist_sel), .bist_men(bist_men_64), .bist_wen(bist_wen), .bist_addr(bist_addr[5:0]), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[10]));
  trk_sram_64x64 u_ttab1 (.clk(unit_clk[UNIT_TABLES]), .rst_n(core_rst_n), .scan_en(scan_en), .men(ttab_men[1]), .wen(ttab_wen[1]), .addr(ttab_addr[1]), .din(ttab_din), .dout(ttab_dout[1]), .bist_sel(bist_sel), .bist_men(bist_men_64), .bist_wen(bist_wen), .bist_addr(bist_addr[5:0]), .bist_data(bist_data), .bist_cmp(bist_cmp), .bist_expect(bist_expect), .bist_fail(bist_fail[11]));

`ifndef SYNTHESIS
  // latency from a region's last search read (macro edge) to its record register
  always_ff @(posedge clk_track) begin
    if (core_rst_n && rec_valid)
      assert (u_window.cycle_count + 1 - u_window.last_read_cycle[rec_seq] <= 12) else $error("region of slot %0d: %0d cycles from its last window-row read to its record", rec_slot, u_window.cycle_count + 1 - u_window.last_read_cycle[rec_seq]);
  end
`endif

endmodule
