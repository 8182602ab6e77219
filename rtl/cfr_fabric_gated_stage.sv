module cfr_fabric_gated_stage #(
  parameter int VALID_COPIES = 8
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [7:0]              valid_in,
  input  logic [511:0]            data_in,
  output logic [VALID_COPIES-1:0] valid_out,
  output logic [511:0]            data_out,
  input  logic                    credit_in,
  output logic                    credit_out
);

  // no reset here, because the ends of the link own the flits and credits in flight

  // valid copies, a single one taken from the group next to bit 511
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < VALID_COPIES; copy++) begin
      valid_out[copy] <= valid_in[copy+8-VALID_COPIES];
    end
  end

  // 64-bit groups, each gated by the valid copy kept beside it
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic        gated_clk;
    logic [63:0] data_q;

    cfr_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_in[group]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= data_in[64*group+:64];
    end

    assign data_out[64*group+:64] = data_q;
  end

  // credit, running the other way
  always_ff @(posedge clk) begin
    credit_out <= credit_in;
  end

endmodule
