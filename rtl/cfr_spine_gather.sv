module cfr_spine_gather #(
  parameter int WIDTH = 4
) (
  input  logic               clk,
  input  logic [8*WIDTH-1:0] slice_data,
  output logic [8*WIDTH-1:0] data_out
);

  logic [8*WIDTH-1:0] half_q;
  logic [8*WIDTH-1:0] centre_q;

  // half, centre and west end of the spine
  always_ff @(posedge clk) begin
    half_q <= slice_data;
    centre_q <= half_q;
    data_out <= centre_q;
  end

endmodule
