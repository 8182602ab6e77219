module cfr_clip_lane (
  input  logic clk,
  input  logic [31:0] sample,
  input  logic [15:0] clip_level,
  input  logic signed [11:0] ratio_base,
  input  logic [5:0] excess_shift,
  input  logic [36:0] excess_round,
  output logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] excess_re,
  output logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] excess_im
);

  localparam int WIDTH = cfr_pkg::BUTTERFLY_WIDTH;
  localparam int SAMPLE_DELAY = 10;
  localparam int SHIFT_DELAY = 5;

  // sample delay line to the excess multiplier
  logic [31:0] sample_line [SAMPLE_DELAY];

  always_ff @(posedge clk) begin
    sample_line[0] <= sample;
    for (int i = 1; i < SAMPLE_DELAY; i++) begin
      sample_line[i] <= sample_line[i-1];
    end
  end

  // squares of both components, carry save
  // each component is squared from its ones' complement magnitude m as m^2 + 2m + 1 when
  // negative, which leaves 15 triangular rows and one correction row per component.
  logic [14:0] magnitude [2];
  logic negative [2];
  logic [31:0] power_rows [32];
  logic [31:0] power_sum;
  logic [31:0] power_carry;
  logic [30:0] power_sum_2;
  logic [30:3] power_carry_2;

  assign negative[0] = sample_line[0][31];
  assign negative[1] = sample_line[0][15];
  assign magnitude[0] = sample_line[0][30:16] ^ {15{negative[0]}};
  assign magnitude[1] = sample_line[0][14:0] ^ {15{negative[1]}};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 15; i++) begin
        power_rows[16*c+i] = magnitude[c][i] ? (((32'(magnitude[c]) >> (i + 1)) << (2 * i + 2)) | (32'd1 << (2 * i))) : '0;
      end
      power_rows[16*c+15] = negative[c] ? {16'd0, magnitude[c], 1'b1} : '0;
    end
  end

  cfr_carry_save #(
    .ROWS  (32),
    .WIDTH (32)
  ) u_power_tree (
    .rows  (power_rows),
    .sum   (power_sum),
    .carry (power_carry)
  );

  // the carry's low bits and both top bits are always zero
  always_ff @(posedge clk) begin
    power_sum_2 <= power_sum[30:0];
    power_carry_2 <= power_carry[30:3];
  end

  logic [31:0] power_3;

  always_ff @(posedge clk) begin
    power_3 <= 32'(power_sum_2) + {1'b0, power_carry_2, 3'd0};
  end

  // normalize by an even shift
  logic [3:0] pair_shift;
  logic [31:0] normalized;
  logic [3:0] pair_shift_4;

  always_comb begin
    pair_shift = 4'd15;
    for (int k = 14; k >= 0; k--) begin
      if (power_3[31-2*k -: 2] != 2'b00) begin
        pair_shift = 4'(k);
      end
    end
  end

  assign normalized = power_3 << {pair_shift, 1'b0};

  always_ff @(posedge clk) begin
    pair_shift_4 <= pair_shift;
  end

  // reciprocal square root
  logic [14:0] inverse_7;

  cfr_rsqrt u_rsqrt (
    .clk      (clk),
    .mantissa (normalized[31:16]),
    .estimate (inverse_7)
  );

  // ratio shift, clamped where the result no longer changes
  logic signed [12:0] ratio_shift_full;
  logic [5:0] ratio_shift_line [SHIFT_DELAY];

  assign ratio_shift_full = ratio_base - $signed({9'd0, pair_shift_4});

  always_ff @(posedge clk) begin
    if (ratio_shift_full < 0) begin
      ratio_shift_line[0] <= 6'd0;
    end else if (ratio_shift_full > 49) begin
      ratio_shift_line[0] <= 6'd49;
    end else begin
      ratio_shift_line[0] <= 6'(ratio_shift_full);
    end
    for (int i = 1; i < SHIFT_DELAY; i++) begin
      ratio_shift_line[i] <= ratio_shift_line[i-1];
    end
  end

  // clip level times inverse magnitude, carry save
  logic [30:0] ratio_rows [15];
  logic [30:0] ratio_sum;
  logic [30:0] ratio_carry;
  logic [29:0] ratio_sum_8;
  logic [30:7] ratio_carry_8;

  always_comb begin
    for (int j = 0; j < 15; j++) begin
      ratio_rows[j] = inverse_7[j] ? (31'(clip_level) << j) : '0;
    end
  end

  cfr_carry_save #(
    .ROWS  (15),
    .WIDTH (31)
  ) u_ratio_tree (
    .rows  (ratio_rows),
    .sum   (ratio_sum),
    .carry (ratio_carry)
  );

  // the carry's low bits and the sum's top bit are always zero
  always_ff @(posedge clk) begin
    ratio_sum_8 <= ratio_sum[29:0];
    ratio_carry_8 <= ratio_carry[30:7];
  end

  logic [30:0] ratio_9;

  always_ff @(posedge clk) begin
    ratio_9 <= 31'(ratio_sum_8) + {ratio_carry_8, 7'd0};
  end

  // excess factor 2^16 - min(2^16, round(ratio))
  // the ratio is placed 18 bits up and shifted right by the clamped amount, which leaves
  // one bit below the rounding point and covers left shifts of up to 17 bits.
  logic [48:0] ratio_shifted;
  logic [16:0] factor_10;

  assign ratio_shifted = {ratio_9, 18'd0} >> ratio_shift_line[SHIFT_DELAY-1];

  always_ff @(posedge clk) begin
    if (ratio_shifted[48:17] != '0) begin
      factor_10 <= 17'd0;
    end else begin
      factor_10 <= {1'b0, ~ratio_shifted[16:1]} + 17'(!ratio_shifted[0]);
    end
  end

  // excess products with the rounding constant, radix-4 booth, carry save
  // products sit four bits up, so that alignments up to 20 (left shifts) stay exact.
  // the ones that complete the negated rows are gathered in one row.
  logic [18:0] factor_bits;
  logic [8:0] digit_one;
  logic [8:0] digit_two;
  logic [8:0] digit_negative;
  logic [36:0] negation_row;
  logic [36:0] excess_rows [2][11];
  logic [36:0] excess_sum [2];
  logic [36:0] excess_carry [2];
  logic [32:0] excess_sum_11 [2];
  logic [30:0] excess_carry_11 [2];
  logic signed [15:0] component [2];

  assign factor_bits = {1'b0, factor_10, 1'b0};
  assign component[0] = sample_line[SAMPLE_DELAY-1][31:16];
  assign component[1] = sample_line[SAMPLE_DELAY-1][15:0];

  always_comb begin
    negation_row = '0;
    for (int i = 0; i < 9; i++) begin
      digit_one[i] = factor_bits[2*i+1] ^ factor_bits[2*i];
      digit_two[i] = (factor_bits[2*i+2] & !factor_bits[2*i+1] & !factor_bits[2*i]) | (!factor_bits[2*i+2] & factor_bits[2*i+1] & factor_bits[2*i]);
      digit_negative[i] = factor_bits[2*i+2];
      negation_row[2*i+4] = digit_negative[i];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : part
    logic [32:0] single;
    logic [32:0] double;
    logic [32:0] selected [9];

    assign single = 33'(component[c]);
    assign double = 33'(component[c]) << 1;

    always_comb begin
      for (int i = 0; i < 9; i++) begin
        selected[i] = (({33{digit_one[i]}} & single) | ({33{digit_two[i]}} & double)) ^ {33{digit_negative[i]}};
        excess_rows[c][i] = {selected[i], 4'd0} << (2 * i);
      end
      excess_rows[c][9] = negation_row;
      excess_rows[c][10] = excess_round;
    end

    cfr_carry_save #(
      .ROWS  (11),
      .WIDTH (37)
    ) u_excess_tree (
      .rows  (excess_rows[c]),
      .sum   (excess_sum[c]),
      .carry (excess_carry[c])
    );
  end

  // the low bits are always zero
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      excess_sum_11[c] <= excess_sum[c][36:4];
      excess_carry_11[c] <= excess_carry[c][36:6];
    end
  end

  // sum and alignment shift
  logic signed [36:0] excess [2];
  logic signed [36:0] excess_shifted [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      excess[c] = {excess_sum_11[c], 4'd0} + {excess_carry_11[c], 6'd0};
      excess_shifted[c] = excess[c] >>> excess_shift;
    end
  end

  always_ff @(posedge clk) begin
    excess_re <= excess_shifted[0][WIDTH-1:0];
    excess_im <= excess_shifted[1][WIDTH-1:0];
  end

endmodule
