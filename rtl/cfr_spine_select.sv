module cfr_spine_select #(
  parameter bit COLUMN_STAGE = 1'b0
) (
  input  logic       clk,
  input  logic [7:0] select_in,
  output logic [7:0] slice_select
);

  logic [7:0] centre_q;
  logic [7:0] half_q;

  // one bit for each slice, beside the broadcast data
  always_ff @(posedge clk) begin
    centre_q <= select_in;
    half_q <= centre_q;
  end

  if (COLUMN_STAGE) begin : g_column
    logic [7:0] column_q;

    always_ff @(posedge clk) begin
      column_q <= half_q;
    end

    assign slice_select = column_q;
  end else begin : g_half
    assign slice_select = half_q;
  end

endmodule
