module trk_predict
  import trk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic track_go,
  input  logic signed [7:0] track_disp,
  input  logic track_lost,
  output logic track_done,
  output logic busy,
  output logic frame_start,

  output logic table_read,
  output logic [5:0] table_read_slot,
  input  logic [63:0] table_data,
  output logic table_flip,

  input  logic live_clear,
  input  logic live_set,
  input  logic [5:0] live_slot,
  output logic [SLOTS-1:0] live,

  output logic [PHASE_BITS-1:0] phase,
  output logic boundary,
  output logic template_load,

  output logic cur_valid,
  output logic cur_none,
  output logic [1:0] cur_seq,
  output logic [5:0] cur_slot,
  output logic signed [6:0] cur_row,
  output logic [7:0] cur_col,
  output logic [7:0] cur_age,
  output logic [3:0] cur_conf,
  output logic [8:0] cur_row_valid,
  output logic [4:0] cur_col_valid,
  output logic [2:0] cur_last_pass,
  output logic signed [7:0] frame_disp,

  output logic next_valid,
  output logic next_none,
  output logic [1:0] next_seq,
  output logic [5:0] next_slot,
  output logic signed [6:0] next_row,
  output logic [7:0] next_col,
  output logic [2:0] next_last_pass,

  output logic cand_start,
  input  logic cand_done,
  input  logic engine_idle
);

  localparam int P = REGION_CYCLES;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_REGIONS,
    FRAME_CANDIDATES,
    FRAME_RELEASE
  } frame_state_t;

  typedef enum logic [1:0] {
    LOOK,
    WAIT_MACRO,
    WAIT_DATA,
    PREDICT
  } predict_state_t;

  frame_state_t frame_state;
  predict_state_t predict_state;
  logic [6:0] scan_position;
  logic scan_done;
  logic boundary_seen;
  logic signed [7:0] displacement;

  assign frame_start = frame_state == FRAME_IDLE && track_go;
  assign frame_disp = displacement;
  assign busy = frame_state != FRAME_IDLE;
  assign boundary = frame_state != FRAME_IDLE && 7'(phase) == 7'(P - 1);
  assign template_load = next_valid || predict_state != LOOK;

  // next live slot at or after the scan position
  logic [SLOTS-1:0] scan_mask;
  logic [5:0] found_slot;
  logic slot_found;

  assign scan_mask = live & ~((64'd1 << scan_position[5:0]) - 64'd1) & {64{!scan_position[6]}};

  always_comb begin
    found_slot = 6'd0;
    slot_found = 1'b0;
    for (int t = SLOTS - 1; t >= 0; t--) begin
      if (scan_mask[t]) begin
        found_slot = 6'(t);
        slot_found = 1'b1;
      end
    end
  end

  assign table_read = frame_state == FRAME_REGIONS && predict_state == LOOK && !next_valid && !scan_done && slot_found;
  assign table_read_slot = found_slot;

  // prediction and valid-offset mask from the table entry
  logic signed [6:0] entry_row;
  logic [7:0] entry_col;
  logic signed [9:0] predicted_row;
  logic [8:0] row_valid;
  logic [4:0] col_valid;
  logic [MAX_PASSES-1:0] pass_valid;
  logic [2:0] last_pass;

  assign entry_row = table_data[ENTRY_ROW +: 7];
  assign entry_col = table_data[ENTRY_COL +: 8];
  assign predicted_row = 10'(entry_row) + 10'(displacement);

  for (genvar a = 0; a < 9; a++) begin : g_row_valid
    assign row_valid[a] = (predicted_row >= 10'sd4 - 10'sd1 * a) && (predicted_row <= 10'sd60 - 10'sd1 * a);
  end

  for (genvar c = 0; c < 5; c++) begin : g_col_valid
    assign col_valid[c] = ({1'b0, entry_col} + 9'(c) >= 9'd2) && ({1'b0, entry_col} + 9'(c) <= 9'd250);
  end

  always_comb begin
    pass_valid = '0;
    for (int o = 0; o < OFFSETS; o++) begin
      if (row_valid[o / 5] && col_valid[o % 5])
        pass_valid[o / LANES] = 1'b1;
    end
    last_pass = 3'd0;
    for (int p = 0; p < PASSES; p++) begin
      if (pass_valid[p])
        last_pass = 3'(p);
    end
  end

  // frame control and region schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      phase <= '0;
      scan_position <= 7'd0;
      scan_done <= 1'b0;
      boundary_seen <= 1'b0;
      predict_state <= LOOK;
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
      next_seq <= 2'd0;
      cand_start <= 1'b0;
      track_done <= 1'b0;
      table_flip <= 1'b0;
      displacement <= 8'sd0;
    end
    else begin
      cand_start <= 1'b0;
      track_done <= 1'b0;
      table_flip <= 1'b0;
      case (frame_state)
        FRAME_IDLE: begin
          if (track_go) begin
            frame_state <= FRAME_REGIONS;
            phase <= PHASE_BITS'(PHASE_START);
            scan_position <= 7'd0;
            scan_done <= 1'b0;
            boundary_seen <= 1'b0;
            predict_state <= LOOK;
            cur_valid <= 1'b0;
            next_valid <= 1'b0;
            displacement <= track_disp;
          end
        end
        // At 15 and 16 lanes the phase starts below 7, so a frame with no live slot
        // waits for the first boundary before its candidates.
        FRAME_REGIONS: begin
          if (boundary)
            boundary_seen <= 1'b1;
          if (!cur_valid && !next_valid && scan_done && boundary_seen && 7'(phase) == 7'd7) begin
            frame_state <= FRAME_CANDIDATES;
            cand_start <= 1'b1;
          end
        end
        FRAME_CANDIDATES: begin
          if (cand_done && engine_idle) begin
            frame_state <= FRAME_RELEASE;
            track_done <= 1'b1;
            table_flip <= 1'b1;
          end
        end
        default: begin
          if (!track_go)
            frame_state <= FRAME_IDLE;
        end
      endcase

      if (frame_state != FRAME_IDLE)
        phase <= boundary ? '0 : phase + 1'b1;

      if (boundary) begin
        cur_valid <= next_valid;
        next_valid <= 1'b0;
      end

      if (frame_state == FRAME_REGIONS) begin
        case (predict_state)
          LOOK: begin
            if (!next_valid && !scan_done) begin
              if (slot_found) begin
                scan_position <= 7'(found_slot) + 7'd1;
                predict_state <= WAIT_MACRO;
              end
              else begin
                scan_done <= 1'b1;
              end
            end
          end
          WAIT_MACRO: begin
            predict_state <= WAIT_DATA;
          end
          WAIT_DATA: begin
            predict_state <= PREDICT;
          end
          default: begin
            predict_state <= LOOK;
            next_valid <= 1'b1;
            next_seq <= next_seq + 2'd1;
          end
        endcase
      end
    end
  end

  // descriptors
  logic [7:0] next_age;
  logic [3:0] next_conf;
  logic [8:0] next_row_valid;
  logic [4:0] next_col_valid;

  always_ff @(posedge clk) begin
    if (table_read)
      next_slot <= found_slot;
    if (frame_state == FRAME_REGIONS && predict_state == PREDICT) begin
      next_none <= pass_valid == '0;
      next_row <= predicted_row[6:0];
      next_col <= entry_col;
      next_age <= table_data[ENTRY_AGE +: 8];
      next_conf <= table_data[ENTRY_CONF +: 4];
      next_row_valid <= row_valid;
      next_col_valid <= col_valid;
      next_last_pass <= last_pass;
    end
    if (boundary && next_valid) begin
      cur_none <= next_none;
      cur_seq <= next_seq;
      cur_slot <= next_slot;
      cur_row <= next_row;
      cur_col <= next_col;
      cur_age <= next_age;
      cur_conf <= next_conf;
      cur_row_valid <= next_row_valid;
      cur_col_valid <= next_col_valid;
      cur_last_pass <= next_last_pass;
    end
  end

  // live slots: cleared by reset, all retired when the displacement was lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end
    else if (frame_start && track_lost) begin
      live <= '0;
    end
    else begin
      if (live_clear)
        live[live_slot] <= 1'b0;
      if (live_set)
        live[live_slot] <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && boundary && frame_state == FRAME_REGIONS)
      assert (next_valid || scan_done) else $error("region descriptor late at the boundary");
  end
`endif

endmodule
