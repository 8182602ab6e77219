module cfr_rsqrt (
  input  logic clk,
  input  logic [15:0] mantissa,
  output logic [14:0] estimate
);

  // table lookup
  logic [14:0] table_estimate;
  logic [15:0] table_square;
  logic [15:0] mantissa_1;
  logic [14:0] estimate_1;
  logic [15:0] square_1;

  cfr_rsqrt_table u_table (
    .index    (mantissa[15:9]),
    .estimate (table_estimate),
    .square   (table_square)
  );

  always_ff @(posedge clk) begin
    mantissa_1 <= mantissa;
    estimate_1 <= table_estimate;
    square_1 <= table_square;
  end

  // mantissa times square, carry save
  // the product of every mantissa with its table square lies between 16131 and 16634 times
  // 2^16, so it is summed modulo 2^25 and the correction fits in nine signed bits. The low
  // seven carry bits are always zero, so the low sum bits cannot reach bit 16 and are dropped.
  logic [24:0] square_rows [16];
  logic [24:0] square_sum;
  logic [24:0] square_carry;
  logic [24:7] square_sum_2;
  logic [24:7] square_carry_2;
  logic [14:0] estimate_2;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      square_rows[j] = square_1[j] ? (25'(mantissa_1) << j) : '0;
    end
  end

  cfr_carry_save #(
    .ROWS  (16),
    .WIDTH (25)
  ) u_square_tree (
    .rows  (square_rows),
    .sum   (square_sum),
    .carry (square_carry)
  );

  always_ff @(posedge clk) begin
    square_sum_2 <= square_sum[24:7];
    square_carry_2 <= square_carry[24:7];
    estimate_2 <= estimate_1;
  end

  // correction 2^14 - t
  logic [24:0] remainder;
  logic signed [8:0] correction;

  assign remainder = 25'h00ffff - {square_sum_2, 7'd0} - {square_carry_2, 7'd0};
  assign correction = remainder[24:16];

  // newton step, estimate times 2^15 plus correction, carry save
  logic [30:0] step_rows [10];
  logic [30:0] step_sum;
  logic [30:0] step_carry;
  logic [29:0] step_sum_3;
  logic [29:1] step_carry_3;

  // the low one in row 0 completes the two's complement of row 9
  always_comb begin
    step_rows[0] = {1'b0, estimate_2, 15'd1};
    for (int j = 0; j < 8; j++) begin
      step_rows[j+1] = correction[j] ? (31'(estimate_2) << j) : '0;
    end
    step_rows[9] = ~(correction[8] ? (31'(estimate_2) << 8) : '0);
  end

  cfr_carry_save #(
    .ROWS  (10),
    .WIDTH (31)
  ) u_step_tree (
    .rows  (step_rows),
    .sum   (step_sum),
    .carry (step_carry)
  );

  // bit 30 is not needed, and the carry's bit 0 is always zero
  always_ff @(posedge clk) begin
    step_sum_3 <= step_sum[29:0];
    step_carry_3 <= step_carry[29:1];
  end

  logic [29:0] step;

  assign step = step_sum_3 + {step_carry_3, 1'b0};

  always_ff @(posedge clk) begin
    estimate <= step[29:15];
  end

endmodule
