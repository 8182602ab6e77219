module cfr_clip (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [31:0] in_sample0,
  input  logic [31:0] in_sample1,
  input  logic signed [9:0] exponent,
  input  logic signed [5:0] out_shift,
  input  logic [15:0] clip_level,
  input  logic signed [5:0] align,
  output logic out_valid,
  output logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] out0_re,
  output logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] out0_im,
  output logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] out1_re,
  output logic signed [cfr_pkg::BUTTERFLY_WIDTH-1:0] out1_im
);

  localparam int LATENCY = cfr_pkg::CLIP_LATENCY;

  // valid pipeline, as deep as the register stages of a lane
  logic [LATENCY-1:0] valid_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_line[LATENCY-1];

  // pass parameters
  // the parameters are held for the whole pass and first used three cycles after the
  // samples enter, so one register stage decouples them from the engine.
  logic signed [10:0] ratio_base;
  logic signed [6:0] excess_offset;
  logic [5:0] excess_shift;
  logic [35:4] excess_round;
  logic [15:0] clip_level_1;

  assign excess_offset = 7'sd16 - 7'(align);

  always_ff @(posedge clk) begin
    ratio_base <= 11'(exponent) + 11'(out_shift) + 11'sd31;
    clip_level_1 <= clip_level;
    // an alignment above 20 is beyond every butterfly width and is taken as 20
    if (excess_offset < -4) begin
      excess_shift <= 6'd0;
      excess_round <= '0;
    end else if (excess_offset > 32) begin
      excess_shift <= 6'd36;
      excess_round <= 32'd1 << 31;
    end else begin
      excess_shift <= 6'(excess_offset + 7'sd4);
      excess_round <= (excess_offset > 0) ? (32'd1 << (excess_offset - 7'sd1)) : '0;
    end
  end

  // lanes
  cfr_clip_lane u_lane0 (
    .clk          (clk),
    .sample       (in_sample0),
    .clip_level   (clip_level_1),
    .ratio_base   (12'(ratio_base)),
    .excess_shift (excess_shift),
    .excess_round ({1'b0, excess_round, 4'd0}),
    .excess_re    (out0_re),
    .excess_im    (out0_im)
  );

  cfr_clip_lane u_lane1 (
    .clk          (clk),
    .sample       (in_sample1),
    .clip_level   (clip_level_1),
    .ratio_base   (12'(ratio_base)),
    .excess_shift (excess_shift),
    .excess_round ({1'b0, excess_round, 4'd0}),
    .excess_re    (out1_re),
    .excess_im    (out1_im)
  );

endmodule
