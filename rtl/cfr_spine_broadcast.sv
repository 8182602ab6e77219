module cfr_spine_broadcast #(
  parameter int WIDTH = 8,
  parameter bit COLUMN_STAGE = 1'b0
) (
  input  logic               clk,
  input  logic [WIDTH-1:0]   data_in,
  output logic [8*WIDTH-1:0] slice_data
);

  logic [WIDTH-1:0] centre_q;
  logic [WIDTH-1:0] west_q;
  logic [WIDTH-1:0] east_q;

  // centre of the spine
  always_ff @(posedge clk) begin
    centre_q <= data_in;
  end

  // one copy in the middle of each half
  always_ff @(posedge clk) begin
    west_q <= centre_q;
    east_q <= centre_q;
  end

  // slices 0, 1, 4 and 5 lie in the west half
  if (COLUMN_STAGE) begin : g_column
    logic [WIDTH-1:0] column_q [4];

    always_ff @(posedge clk) begin
      column_q[0] <= west_q;
      column_q[1] <= west_q;
      column_q[2] <= east_q;
      column_q[3] <= east_q;
    end

    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
      assign slice_data[WIDTH*slice+:WIDTH] = column_q[slice % 4];
    end
  end else begin : g_half
    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
      assign slice_data[WIDTH*slice+:WIDTH] = ((slice % 4) < 2) ? west_q : east_q;
    end
  end

endmodule
