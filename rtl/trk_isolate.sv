// a bus held at zero while its readers do not look at it
module trk_isolate #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] data,
  input  logic open,
  output logic [WIDTH-1:0] out
);

  assign out = data & {WIDTH{open}};

endmodule
