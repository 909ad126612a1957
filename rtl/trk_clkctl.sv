module trk_clkctl (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  input  logic scan_en,
  input  logic mbist_en,
  input  logic in_valid,
  input  logic [31:0] in_data,
  output logic cap_valid,
  output logic [31:0] cap_data,
  input  logic ctl_open,
  output logic [31:0] ctl_data,
  input  logic xfer_pending,
  input  logic [trk_pkg::UNITS-1:0] unit_req,
  output logic clk_core,
  output logic [trk_pkg::UNITS-1:0] unit_clk,
  input  logic [trk_pkg::BANK_PAIRS-1:0] pair_req,
  output logic [trk_pkg::BANK_PAIRS-1:0] pair_clk,
  output logic rst_n,
  output logic mbist_mode
);

  import trk_pkg::*;

  logic in_cap_valid;
  logic [31:0] in_cap_data;
  logic clk_delay;
  logic root_en;
  logic [UNITS-1:0] unit_en;
  logic [UNITS-1:0] unit_next;

  // reset and mode synchronizers
  trk_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n_pin),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  trk_sync #(.RESET_VALUE(1'b0)) u_mbist_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mbist_en),
    .q(mbist_mode)
  );

  // input capture at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_cap_valid <= 1'b0;
    end else begin
      in_cap_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_cap_data <= in_data;
    end
  end

  // input delay stage, held until the gated logic runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= in_cap_valid;
    end
  end

  trk_clkgate u_cg_delay (
    .clk(clk),
    .enable(in_cap_valid),
    .scan_en(scan_en),
    .gclk(clk_delay)
  );

  always_ff @(posedge clk_delay) begin
    cap_data <= in_cap_data;
  end

  // The ingest unit's control reads the captured word only in its header, count and
  // candidate states; its copy is held at zero through the data words, which are most of
  // a frame, so that the control's logic stays still.
  trk_isolate #(.WIDTH(32)) u_cap_iso (
    .data(cap_data),
    .open(ctl_open),
    .out(ctl_data)
  );

  // root gate; every gate below stays open in reset so that the gated registers see their reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_en <= 1'b1;
    end else begin
      root_en <= in_cap_valid | cap_valid | xfer_pending | mbist_mode | (|unit_req);
    end
  end

  trk_clkgate u_cg_root (
    .clk(clk),
    .enable(root_en),
    .scan_en(scan_en),
    .gclk(clk_core)
  );

  // unit gates below the root; the input stage also wakes for every captured word
  always_comb begin
    unit_next = unit_req;
    unit_next[UNIT_INGEST] = unit_req[UNIT_INGEST] | in_cap_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_en <= '1;
    end else begin
      unit_en <= unit_next;
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    trk_clkgate u_cg_unit (
      .clk(clk_core),
      .enable(unit_en[unit]),
      .scan_en(scan_en),
      .gclk(unit_clk[unit])
    );
  end

  // bank pairs below the banks' unit gate, each open only for its own pair's accesses, so
  // that during ingest the tree runs to the pair being written alone
  logic [BANK_PAIRS-1:0] pair_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_en <= '1;
    end else begin
      pair_en <= pair_req;
    end
  end

  for (genvar pair = 0; pair < BANK_PAIRS; pair++) begin : g_pair
    trk_clkgate u_cg_pair (
      .clk(unit_clk[UNIT_BANKS]),
      .enable(pair_en[pair]),
      .scan_en(scan_en),
      .gclk(pair_clk[pair])
    );
  end

endmodule
