module trk_out (
  input  logic clk,
  input  logic rst_n,
  input  logic rec_valid,
  input  logic [5:0] rec_slot,
  input  logic [5:0] rec_row,
  input  logic [7:0] rec_col,
  input  logic [7:0] rec_age,
  input  logic [3:0] rec_conf,
  input  logic [7:0] rec_frame,
  input  logic [7:0] rec_disp,
  input  logic [13:0] rec_sad,
  output logic out_valid,
  output logic [63:0] out_data
);

  logic [63:0] record;

  assign record = {rec_slot, rec_row, rec_col, rec_age, rec_conf, rec_frame, 2'd0, rec_disp, rec_sad};

  // record registers at the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (rec_valid) begin
      out_data <= record;
    end
  end

endmodule
