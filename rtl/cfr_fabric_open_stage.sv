module cfr_fabric_open_stage (
  input  logic         clk,
  input  logic         valid_in,
  input  logic [511:0] data_in,
  output logic [7:0]   valid_out,
  output logic [511:0] data_out,
  input  logic         credit_in,
  output logic         credit_out
);

  // no reset here, because the ends of the link own the flits and credits in flight

  // one valid copy beside each group, for the next stage's gate
  always_ff @(posedge clk) begin
    valid_out <= {8{valid_in}};
  end

  // 64-bit groups, clocked every cycle
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic [63:0] data_q;

    always_ff @(posedge clk) begin
      data_q <= data_in[64*group+:64];
    end

    assign data_out[64*group+:64] = data_q;
  end

  // credit, running the other way
  always_ff @(posedge clk) begin
    credit_out <= credit_in;
  end

endmodule
