module trk_ingest (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_mode,
  input  logic scan_en,
  input  logic cap_valid,
  input  logic [31:0] cap_data,
  output logic ctl_open,
  input  logic [31:0] ctl_data,
  output logic unit_req,
  input  logic [21:0] settings_pending,
  output logic [13:0] sad_threshold,
  output logic [3:0] dist_row,
  output logic [3:0] dist_col,
  output logic [7:0] wr_bank,
  output logic [7:0] wr_addr,
  output logic [3:0][63:0] wr_data,
  output logic track_go,
  output logic signed [7:0] track_disp,
  output logic track_lost,
  output logic [7:0] track_frame,
  output logic [4:0] cand_count,
  output logic [15:0][13:0] cand_pos,
  input  logic track_done,
  input  logic cand_drop,
  output logic [39:0] status_counts
);

  import trk_pkg::*;

  typedef enum logic [2:0] {
    HUNT,
    ARMED,
    DATA,
    COUNT,
    CAND,
    BUSY
  } state_t;

  state_t state;
  logic [8:0] idle_count;
  logic [11:0] word_count;
  logic [4:0] cand_index;
  logic cand_open;
  logic [3:0] chan_arm;
  logic [31:0] low_word;
  logic lost;
  logic early_seen;
  logic signed [15:0] pending_sum;
  logic signed [15:0] effective_sum;
  logic effective_wide;
  logic signed [16:0] header_sum;
  logic [7:0] frame_count;
  logic [7:0] accepted_count;
  logic [7:0] truncated_count;
  logic [7:0] malformed_count;
  logic [7:0] early_count;
  logic [7:0] dropped_count;
  logic [21:0] settings_active;

  logic word;
  logic idle_end;
  logic idle_full;
  logic header_ok;
  logic count_ok;
  logic last_data;
  logic last_cand;
  logic accept;
  logic truncate;
  logic drop_malformed;
  logic refuse_header;
  logic early_word;
  logic early_new;
  logic done_hunt;
  logic in_frame;
  logic out_of_range;
  logic [1:0] channel;
  logic [3:0] clk_chan;
  logic clk_cand;
  logic [13:0] cand_word;

  // The control reads the captured word (as ctl_data) only in the header, count and
  // candidate states: header_ok in ARMED, count_ok and the trailer count in COUNT, the
  // candidates in CAND and accept in COUNT. Elsewhere its copy is held at zero.
  assign ctl_open = (state == ARMED) || (state == COUNT) || (state == CAND);

  // stream events
  assign word = cap_valid && !mbist_mode;
  assign idle_end = !word && (idle_count == 9'd255);
  assign idle_full = idle_count == 9'd256;
  assign header_ok = ctl_data[31:24] == HEADER_TAG;
  assign count_ok = (ctl_data[31:24] == COUNT_TAG) && (ctl_data[7:0] <= 8'd16);
  assign last_data = word_count == 12'(DATA_WORDS - 1);
  assign last_cand = cand_index == (cand_count - 5'd1);
  assign in_frame = (state == DATA) || (state == COUNT) || (state == CAND);
  assign channel = word_count[8:7];

  assign refuse_header = (state == ARMED) && word && !header_ok;
  assign drop_malformed = (state == COUNT) && word && !count_ok;
  assign truncate = in_frame && idle_end;
  assign accept = word && (((state == COUNT) && count_ok && (ctl_data[7:0] == 8'd0)) || ((state == CAND) && last_cand));
  assign early_word = (state == BUSY) && word;
  assign early_new = early_word && (!early_seen || idle_full);
  assign done_hunt = early_word || (early_seen && !(idle_full || idle_end));

  assign header_sum = 17'(signed'(ctl_data[7:0])) + 17'(pending_sum);
  assign out_of_range = effective_wide || (effective_sum > 16'sd127) || (effective_sum < -16'sd128);

  // clock request for the next edge
  assign unit_req = ((state == HUNT) && !mbist_mode) || in_frame || (state == BUSY) || ((state == ARMED) && cap_valid) || (|wr_bank);

  // idle run; the reset value stands for minus two, so that the two samples taken in reset
  // are not counted and the run starts with the pins' third edge after the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 9'h1fe;
    end else if (word) begin
      idle_count <= '0;
    end else if (!idle_full) begin
      idle_count <= idle_count + 9'd1;
    end
  end

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
    end else begin
      case (state)
        HUNT: begin
          if (!word && (idle_end || idle_full)) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (word && header_ok) begin
            state <= DATA;
          end else if (word) begin
            state <= HUNT;
          end
        end
        DATA: begin
          if (truncate) begin
            state <= ARMED;
          end else if (word && last_data) begin
            state <= COUNT;
          end
        end
        COUNT: begin
          if (truncate) begin
            state <= ARMED;
          end else if (accept) begin
            state <= BUSY;
          end else if (drop_malformed) begin
            state <= HUNT;
          end else if (word) begin
            state <= CAND;
          end
        end
        CAND: begin
          if (truncate) begin
            state <= ARMED;
          end else if (accept) begin
            state <= BUSY;
          end
        end
        default: begin
          if (track_done) begin
            state <= done_hunt ? HUNT : ARMED;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (state == ARMED) begin
      word_count <= '0;
    end else if ((state == DATA) && word) begin
      word_count <= word_count + 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_seen <= 1'b0;
    end else if ((state == BUSY) && track_done) begin
      early_seen <= 1'b0;
    end else if (early_word) begin
      early_seen <= 1'b1;
    end
  end

  // pending displacement and lost state
  always_ff @(posedge clk) begin
    if ((state == ARMED) && word && header_ok) begin
      effective_sum <= header_sum[15:0];
      effective_wide <= header_sum[16] != header_sum[15];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_sum <= '0;
    end else if (accept) begin
      pending_sum <= '0;
    end else if (truncate || drop_malformed) begin
      pending_sum <= effective_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else if (accept) begin
      lost <= 1'b0;
    end else if ((word && ((state == HUNT) || (state == BUSY))) || refuse_header) begin
      lost <= 1'b1;
    end else if ((truncate || drop_malformed) && effective_wide) begin
      lost <= 1'b1;
    end
  end

  // settings, adopted with the header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_active <= SETTINGS_DEFAULT;
    end else if ((state == ARMED) && word && header_ok) begin
      settings_active <= settings_pending;
    end
  end

  assign sad_threshold = settings_active[13:0];
  assign dist_row = settings_active[17:14];
  assign dist_col = settings_active[21:18];

  // bank writes, one 64-bit word per pair of data words
  always_ff @(posedge clk) begin
    if ((state == DATA) && word && !word_count[0]) begin
      low_word <= cap_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_arm <= '0;
    end else if ((state == DATA) && word) begin
      chan_arm <= word_count[0] ? 4'd0 : (4'd1 << channel);
    end else if ((state != DATA) || truncate) begin
      chan_arm <= '0;
    end
  end

  for (genvar ch = 0; ch < 4; ch++) begin : g_chan
    trk_clkgate u_cg_chan (
      .clk(clk),
      .enable(chan_arm[ch]),
      .scan_en(scan_en),
      .gclk(clk_chan[ch])
    );

    logic [63:0] chan_data;
    logic [63:0] chan_next;

    // The captured word reaches every channel's data pins. Outside its own write the
    // channel sees zeros, so that its 64 flops stay quiet while the other channels fill.
    assign chan_next = chan_arm[ch] ? {cap_data, low_word} : '0;

    always_ff @(posedge clk_chan[ch]) begin
      if ((state == DATA) && word) begin
        chan_data <= chan_next;
      end
    end

    assign wr_data[ch] = chan_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bank <= '0;
    end else if ((state == DATA) && word && word_count[0]) begin
      wr_bank <= 8'd1 << word_count[8:6];
    end else begin
      wr_bank <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == DATA) && word && word_count[0]) begin
      wr_addr <= {word_count[11:9], word_count[5:1]};
    end
  end

  // trailer and candidate store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_count <= '0;
    end else if ((state == COUNT) && word && count_ok) begin
      cand_count <= ctl_data[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_open <= 1'b0;
    end else if ((state == COUNT) && word && count_ok && !accept) begin
      cand_open <= 1'b1;
    end else if (accept || truncate) begin
      cand_open <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_index <= '0;
    end else if (state == COUNT) begin
      cand_index <= '0;
    end else if ((state == CAND) && word) begin
      cand_index <= cand_index + 5'd1;
    end
  end

  trk_clkgate u_cg_cand (
    .clk(clk),
    .enable(cand_open),
    .scan_en(scan_en),
    .gclk(clk_cand)
  );

  // the store sees zeros outside the candidate list, for the same reason
  assign cand_word = cand_open ? {ctl_data[21:16], ctl_data[7:0]} : '0;

  always_ff @(posedge clk_cand) begin
    if ((state == CAND) && word) begin
      cand_pos[cand_index[3:0]] <= cand_word;
    end
  end

  // frame handed to the tracker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_go <= 1'b0;
      track_lost <= 1'b0;
    end else if (accept) begin
      track_go <= 1'b1;
      track_lost <= lost || out_of_range;
    end else if (track_done) begin
      track_go <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      track_disp <= effective_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if ((state == BUSY) && track_done) begin
      frame_count <= frame_count + 8'd1;
    end
  end

  assign track_frame = frame_count;

  // status counts, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= '0;
      truncated_count <= '0;
      malformed_count <= '0;
      early_count <= '0;
      dropped_count <= '0;
    end else begin
      if (accept && (accepted_count != 8'hff)) begin
        accepted_count <= accepted_count + 8'd1;
      end
      if (truncate && (truncated_count != 8'hff)) begin
        truncated_count <= truncated_count + 8'd1;
      end
      if ((refuse_header || drop_malformed) && (malformed_count != 8'hff)) begin
        malformed_count <= malformed_count + 8'd1;
      end
      if (early_new && (early_count != 8'hff)) begin
        early_count <= early_count + 8'd1;
      end
      if (cand_drop && (dropped_count != 8'hff)) begin
        dropped_count <= dropped_count + 8'd1;
      end
    end
  end

  assign status_counts = {dropped_count, early_count, malformed_count, truncated_count, accepted_count};

  a_one_write : assert property (@(posedge clk) disable iff (!rst_n) (wr_bank & (wr_bank - 8'd1)) == 8'd0);

  always_ff @(posedge clk) begin
    if (rst_n && track_go && $past(track_go)) begin
      a_frame_held : assert ((track_disp == $past(track_disp)) && (cand_count == $past(cand_count)) && (track_lost == $past(track_lost)));
    end
  end

endmodule
