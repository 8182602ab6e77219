module cfr_butterfly (
  input  logic clk,
  input  logic forward,
  input  logic [1:0] output_index,
  input  logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] in0_re,
  input  logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] in0_im,
  input  logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] in1_re,
  input  logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] in1_im,
  input  logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] in2_re,
  input  logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] in2_im,
  input  logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] in3_re,
  input  logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] in3_im,
  output logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] out_re,
  output logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] out_im
);

  localparam int W = cfr_pkg::BUTTERFLY_WIDTH;

  logic odd;
  logic signed [W-1:0] even_re;
  logic signed [W-1:0] even_im;
  logic signed [W-1:0] odd_re;
  logic signed [W-1:0] odd_im;
  logic swap;
  logic subtract_re;
  logic subtract_im;
  logic signed [W-1:0] other_re;
  logic signed [W-1:0] other_im;

  assign odd = output_index[0];

  // first level: a0 +- a2 and a1 +- a3
  always_ff @(posedge clk) begin
    if (odd) begin
      even_re <= in0_re - in2_re;
      even_im <= in0_im - in2_im;
      odd_re <= in1_re - in3_re;
      odd_im <= in1_im - in3_im;
    end else begin
      even_re <= in0_re + in2_re;
      even_im <= in0_im + in2_im;
      odd_re <= in1_re + in3_re;
      odd_im <= in1_im + in3_im;
    end
  end

  // outputs 1 and 3 multiply the odd term by +-j
  always_ff @(posedge clk) begin
    swap <= odd;
    if (odd) begin
      subtract_re <= output_index[1] ^ ~forward;
      subtract_im <= ~(output_index[1] ^ ~forward);
    end else begin
      subtract_re <= output_index[1];
      subtract_im <= output_index[1];
    end
  end

  // second level
  assign other_re = swap ? odd_im : odd_re;
  assign other_im = swap ? odd_re : odd_im;

  always_ff @(posedge clk) begin
    if (subtract_re) begin
      out_re <= even_re - other_re;
    end else begin
      out_re <= even_re + other_re;
    end
    if (subtract_im) begin
      out_im <= even_im - other_im;
    end else begin
      out_im <= even_im + other_im;
    end
  end

endmodule
