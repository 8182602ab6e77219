module cfr_output_collector (
  input  logic         clk,
  input  logic [7:0]   lane_valid,
  input  logic [255:0] lane_data,
  output logic [7:0]   uc_valid,
  output logic [255:0] uc_data
);

  logic [7:0]   half_valid_q;
  logic [255:0] half_data_q;
  logic [7:0]   trunk_valid_q;
  logic [255:0] trunk_data_q;

  // every lane passes the same three stages to the east pins
  always_ff @(posedge clk) begin
    half_valid_q <= lane_valid;
    half_data_q <= lane_data;
    trunk_valid_q <= half_valid_q;
    trunk_data_q <= half_data_q;
    uc_valid <= trunk_valid_q;
    uc_data <= trunk_data_q;
  end

endmodule
