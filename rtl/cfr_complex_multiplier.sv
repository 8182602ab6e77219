module cfr_complex_multiplier (
  input  logic clk,
  input  logic forward,
  input  logic [1:0] rotation,
  input  logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] in_re,
  input  logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] in_im,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  output logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] out_re,
  output logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] out_im
);

  localparam int W = cfr_pkg::BUTTERFLY_WIDTH;
  localparam int PART = W + 7;
  localparam int FULL = W + 17;
  localparam int SUM = W + 18;

  // operands in three unsigned parts of 6, 5 and 5 bits (the table holds 0 to 32768)
  logic signed [6:0] cosine_part [3];
  logic signed [6:0] sine_part [3];

  assign cosine_part[2] = {1'b0, cosine[15:10]};
  assign cosine_part[1] = {2'b00, cosine[9:5]};
  assign cosine_part[0] = {2'b00, cosine[4:0]};
  assign sine_part[2] = {1'b0, sine[15:10]};
  assign sine_part[1] = {2'b00, sine[9:5]};
  assign sine_part[0] = {2'b00, sine[4:0]};

  // stage 1: partial products
  logic signed [PART-1:0] re_cosine_part [3];
  logic signed [PART-1:0] re_sine_part [3];
  logic signed [PART-1:0] im_cosine_part [3];
  logic signed [PART-1:0] im_sine_part [3];
  logic [1:0] rotation_part;
  logic forward_part;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 3; part++) begin
      re_cosine_part[part] <= in_re * cosine_part[part];
      re_sine_part[part] <= in_re * sine_part[part];
      im_cosine_part[part] <= in_im * cosine_part[part];
      im_sine_part[part] <= in_im * sine_part[part];
    end
    rotation_part <= rotation;
    forward_part <= forward;
  end

  // stage 2: full products
  logic signed [FULL-1:0] re_cosine;
  logic signed [FULL-1:0] im_sine;
  logic signed [FULL-1:0] im_cosine;
  logic signed [FULL-1:0] re_sine;
  logic [1:0] rotation_full;
  logic forward_full;

  always_ff @(posedge clk) begin
    re_cosine <= (FULL'(re_cosine_part[2]) <<< 10) + (FULL'(re_cosine_part[1]) <<< 5) + FULL'(re_cosine_part[0]);
    im_sine <= (FULL'(im_sine_part[2]) <<< 10) + (FULL'(im_sine_part[1]) <<< 5) + FULL'(im_sine_part[0]);
    im_cosine <= (FULL'(im_cosine_part[2]) <<< 10) + (FULL'(im_cosine_part[1]) <<< 5) + FULL'(im_cosine_part[0]);
    re_sine <= (FULL'(re_sine_part[2]) <<< 10) + (FULL'(re_sine_part[1]) <<< 5) + FULL'(re_sine_part[0]);
    rotation_full <= rotation_part;
    forward_full <= forward_part;
  end

  // stage 3: sum, rounding and rotation by the quadrant
  // a negated result is formed as (~v + 2^14) >> 15, which equals -rnd(v, 15) exactly
  logic swap;
  logic negate_re;
  logic negate_im;
  logic minus_re;
  logic minus_im;
  logic signed [FULL-1:0] first_re;
  logic signed [FULL-1:0] second_re;
  logic signed [FULL-1:0] first_im;
  logic signed [FULL-1:0] second_im;
  logic signed [SUM-1:0] sum_re;
  logic signed [SUM-1:0] sum_im;

  assign swap = rotation_full == 2'd1;
  assign negate_re = (rotation_full == 2'd2) | (swap & ~forward_full);
  assign negate_im = (rotation_full == 2'd2) | (swap & forward_full);
  assign minus_re = (swap ? forward_full : ~forward_full) ^ negate_re;
  assign minus_im = (swap ? ~forward_full : forward_full) ^ negate_im;

  assign first_re = (swap ? im_cosine : re_cosine) ^ {FULL{negate_re}};
  assign second_re = (swap ? re_sine : im_sine) ^ {FULL{minus_re}};
  assign first_im = (swap ? re_cosine : im_cosine) ^ {FULL{negate_im}};
  assign second_im = (swap ? im_sine : re_sine) ^ {FULL{minus_im}};

  assign sum_re = SUM'(first_re) + SUM'(second_re) + SUM'(16384) + SUM'(minus_re);
  assign sum_im = SUM'(first_im) + SUM'(second_im) + SUM'(16384) + SUM'(minus_im);

  always_ff @(posedge clk) begin
    out_re <= sum_re[W+14:15];
    out_im <= sum_im[W+14:15];
  end

endmodule
