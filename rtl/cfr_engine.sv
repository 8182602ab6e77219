module cfr_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic         forward,
  input  logic [1:0]   mode,
  input  logic [2:0]   stride_shift,
  input  logic         twiddle_enable,
  input  logic [3:0]   twiddle_shift,
  input  logic         clip_pass,
  input  logic         mask_pass,
  input  logic         subtract_pass,
  input  logic [4:0]   read_shift,
  input  logic [5:0]   subtract_shift,
  input  logic [10:0]  band_start,
  input  logic [11:0]  band_width,
  input  logic signed [9:0] signal_exponent,
  input  logic signed [5:0] out_shift,
  input  logic [15:0]  clip_level,
  input  logic signed [5:0] alignment,

  input  logic         return_valid,
  input  logic [9:0]   return_index,
  input  logic [127:0] source_data,
  input  logic [127:0] signal_data,

  input  logic         twiddle_start,
  input  logic         twiddle_write,
  input  logic [7:0]   twiddle_write_address,
  input  logic [31:0]  twiddle_write_data,

  output logic         signal_read,
  output logic [8:0]   signal_read_word,
  output logic         write_valid,
  output logic         write_last,
  output logic [8:0]   write_word,
  output logic [127:0] write_data,
  output logic         result_valid,
  output logic [31:0]  result0,
  output logic [31:0]  result1
);

  import cfr_pkg::*;

  localparam int W = BUTTERFLY_WIDTH;
  localparam int ALIGN_ROUND = 20 - W;
  localparam int OUTPUT_ROUND = W - 16;
  localparam int TERM = W + 17;
  localparam int DIFFERENCE = W + 18;

  localparam logic [1:0] MODE_RADIX4 = 2'd0;
  localparam logic [1:0] MODE_STRIDE2 = 2'd1;
  localparam logic [1:0] MODE_RADIX2 = 2'd2;

  // read alignment: v = rnd(x << (a + 20 - W), 20 - W)
  logic signed [15:0] source_re [4];
  logic signed [15:0] source_im [4];
  logic signed [31:0] shifted_re [4];
  logic signed [31:0] shifted_im [4];
  logic signed [W-1:0] aligned_re [4];
  logic signed [W-1:0] aligned_im [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      source_re[lane] = source_data[32*lane+16 +: 16];
      source_im[lane] = source_data[32*lane +: 16];
      shifted_re[lane] = 32'(source_re[lane]) <<< read_shift;
      shifted_im[lane] = 32'(source_im[lane]) <<< read_shift;
    end
  end

  if (ALIGN_ROUND > 0) begin : g_align_round
    localparam logic signed [31:0] HALF_STEP = 32'sd1 <<< (ALIGN_ROUND - 1);
    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        aligned_re[lane] = W'((shifted_re[lane] + HALF_STEP) >>> ALIGN_ROUND);
        aligned_im[lane] = W'((shifted_im[lane] + HALF_STEP) >>> ALIGN_ROUND);
      end
    end
  end else begin : g_align_exact
    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        aligned_re[lane] = W'(shifted_re[lane]);
        aligned_im[lane] = W'(shifted_im[lane]);
      end
    end
  end

  // gather: words 0 to 2 wait in the fill registers, word 3 moves the group to the work registers
  logic signed [W-1:0] fill_re [3][4];
  logic signed [W-1:0] fill_im [3][4];
  logic signed [W-1:0] group_re [4][4];
  logic signed [W-1:0] group_im [4][4];
  logic signed [W-1:0] work_re [4][4];
  logic signed [W-1:0] work_im [4][4];
  logic [2:0] fill_clock;
  logic work_clock;
  logic work_load;
  logic [6:0] work_group;

  for (genvar word = 0; word < 3; word++) begin : g_fill
    logic signed [W-1:0] held_re [4];
    logic signed [W-1:0] held_im [4];

    cfr_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (return_valid & (return_index[1:0] == 2'(word))),
      .test_enable (scan_en),
      .gated_clk   (fill_clock[word])
    );

    always_ff @(posedge fill_clock[word]) begin
      held_re <= aligned_re;
      held_im <= aligned_im;
    end
  end

  assign fill_re[0] = g_fill[0].held_re;
  assign fill_im[0] = g_fill[0].held_im;
  assign fill_re[1] = g_fill[1].held_re;
  assign fill_im[1] = g_fill[1].held_im;
  assign fill_re[2] = g_fill[2].held_re;
  assign fill_im[2] = g_fill[2].held_im;

  assign work_load = return_valid & (return_index[1:0] == 2'd3);

  // the stride-2 pass is stored so that its inputs sit where radix-4 inputs sit
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mode == MODE_STRIDE2) begin
          if (2 * (lane / 2) + word / 2 == 3) begin
            group_re[word][lane] = aligned_re[(lane % 2) + 2 * (word % 2)];
            group_im[word][lane] = aligned_im[(lane % 2) + 2 * (word % 2)];
          end else begin
            group_re[word][lane] = fill_re[2 * (lane / 2) + word / 2][(lane % 2) + 2 * (word % 2)];
            group_im[word][lane] = fill_im[2 * (lane / 2) + word / 2][(lane % 2) + 2 * (word % 2)];
          end
        end else begin
          if (word == 3) begin
            group_re[word][lane] = aligned_re[lane];
            group_im[word][lane] = aligned_im[lane];
          end else begin
            group_re[word][lane] = fill_re[word][lane];
            group_im[word][lane] = fill_im[word][lane];
          end
        end
      end
    end
  end

  cfr_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_load),
    .test_enable (scan_en),
    .gated_clk   (work_clock)
  );

  always_ff @(posedge work_clock) begin
    work_re <= group_re;
    work_im <= group_im;
    work_group <= return_index[9:3];
  end

  // issue: eight cycles of two outputs each for every group
  logic issue_valid;
  logic [2:0] issue_step;
  logic select_half;
  logic [1:0] pick;
  logic signed [W-1:0] pair_re [2][4];
  logic signed [W-1:0] pair_im [2][4];
  logic signed [W-1:0] operand_re [2][4];
  logic signed [W-1:0] operand_im [2][4];
  logic [1:0] output_index [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_step <= 3'd0;
    end else if (work_load) begin
      issue_valid <= 1'b1;
      issue_step <= 3'd0;
    end else if (issue_valid) begin
      issue_step <= issue_step + 3'd1;
      if (issue_step == 3'd7) begin
        issue_valid <= 1'b0;
      end
    end
  end

  assign select_half = (mode == MODE_STRIDE2) ? issue_step[2] : issue_step[0];
  assign pick = issue_step[2:1];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int input_index = 0; input_index < 4; input_index++) begin
        pair_re[slot][input_index] = work_re[input_index][2 * select_half + slot];
        pair_im[slot][input_index] = work_im[input_index][2 * select_half + slot];
      end
    end
  end

  // clip unit on the radix-2 pair of the first forward pass
  logic clip_in_valid;
  logic [31:0] clip_in0;
  logic [31:0] clip_in1;
  logic clip_out_valid;
  logic signed [W-1:0] clip_out0_re;
  logic signed [W-1:0] clip_out0_im;
  logic signed [W-1:0] clip_out1_re;
  logic signed [W-1:0] clip_out1_im;
  logic [9:0] clip_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_in_valid <= 1'b0;
    end else begin
      clip_in_valid <= issue_valid & clip_pass;
    end
  end

  always_ff @(posedge clk) begin
    clip_in0 <= {pair_re[0][pick][15:0], pair_im[0][pick][15:0]};
    clip_in1 <= {pair_re[1][pick][15:0], pair_im[1][pick][15:0]};
  end

  cfr_clip u_clip (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (clip_in_valid),
    .in_sample0 (clip_in0),
    .in_sample1 (clip_in1),
    .exponent   (signal_exponent),
    .out_shift  (out_shift),
    .clip_level (clip_level),
    .align      (alignment),
    .out_valid  (clip_out_valid),
    .out0_re    (clip_out0_re),
    .out0_im    (clip_out0_im),
    .out1_re    (clip_out1_re),
    .out1_im    (clip_out1_im)
  );

  // the clip path is longer, so its positions are counted again at its output
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      clip_count <= 10'd0;
    end else if (clip_out_valid) begin
      clip_count <= clip_count + 10'd1;
    end
  end

  // butterfly inputs
  logic butterfly_valid;
  logic [9:0] butterfly_tag;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int input_index = 0; input_index < 4; input_index++) begin
        operand_re[slot][input_index] = '0;
        operand_im[slot][input_index] = '0;
      end
      if (clip_pass) begin
        operand_re[slot][0] = clip_out0_re;
        operand_im[slot][0] = clip_out0_im;
        operand_re[slot][1] = clip_out1_re;
        operand_im[slot][1] = clip_out1_im;
      end else if (mode == MODE_RADIX2) begin
        operand_re[slot][0] = pair_re[0][pick];
        operand_im[slot][0] = pair_im[0][pick];
        operand_re[slot][1] = pair_re[1][pick];
        operand_im[slot][1] = pair_im[1][pick];
      end else begin
        operand_re[slot] = pair_re[slot];
        operand_im[slot] = pair_im[slot];
      end
    end
  end

  always_comb begin
    case (mode)
      MODE_RADIX4: begin
        output_index[0] = issue_step[2:1];
        output_index[1] = issue_step[2:1];
      end
      MODE_STRIDE2: begin
        output_index[0] = issue_step[1:0];
        output_index[1] = issue_step[1:0];
      end
      default: begin
        output_index[0] = 2'd0;
        output_index[1] = 2'd2;
      end
    endcase
  end

  assign butterfly_valid = clip_pass ? clip_out_valid : issue_valid;
  assign butterfly_tag = clip_pass ? clip_count : {work_group, issue_step};

  logic signed [W-1:0] y_re [2];
  logic signed [W-1:0] y_im [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_butterfly
    cfr_butterfly u_butterfly (
      .clk          (clk),
      .forward      (forward),
      .output_index (output_index[slot]),
      .in0_re       (operand_re[slot][0]),
      .in0_im       (operand_im[slot][0]),
      .in1_re       (operand_re[slot][1]),
      .in1_im       (operand_im[slot][1]),
      .in2_re       (operand_re[slot][2]),
      .in2_im       (operand_im[slot][2]),
      .in3_re       (operand_re[slot][3]),
      .in3_im       (operand_im[slot][3]),
      .out_re       (y_re[slot]),
      .out_im       (y_im[slot])
    );
  end

  // twiddle addresses run ahead of the data on their own count
  logic twiddle_valid;
  logic [9:0] twiddle_index;
  logic twiddle_read [2];
  logic [7:0] twiddle_address [2];
  logic twiddle_through [2];
  logic twiddle_swap [2];
  logic [1:0] twiddle_rotation [2];
  logic twiddle_enable_q [2];
  logic twiddle_write_q;
  logic [7:0] twiddle_address_q [2];
  logic [31:0] twiddle_data_q;
  logic twiddle_data_clock;
  logic [31:0] twiddle_rdata [2];
  logic [15:0] cosine [2];
  logic [15:0] sine [2];
  logic [1:0] rotation [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_valid <= 1'b0;
      twiddle_index <= 10'd0;
    end else if (twiddle_start) begin
      twiddle_valid <= 1'b1;
      twiddle_index <= 10'd0;
    end else if (twiddle_valid) begin
      twiddle_index <= twiddle_index + 10'd1;
      if (twiddle_index == 10'd1023) begin
        twiddle_valid <= 1'b0;
      end
    end
  end

  cfr_clock_gate u_twiddle_data_gate (
    .clk         (clk),
    .enable      (twiddle_write),
    .test_enable (scan_en),
    .gated_clk   (twiddle_data_clock)
  );

  always_ff @(posedge twiddle_data_clock) begin
    twiddle_data_q <= twiddle_write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_write_q <= 1'b0;
    end else begin
      twiddle_write_q <= twiddle_write;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_twiddle
    cfr_twiddle_address u_address (
      .clk          (clk),
      .slot         (1'(slot)),
      .enable       (twiddle_enable),
      .shift        (twiddle_shift),
      .stride_shift (stride_shift),
      .valid        (twiddle_valid),
      .index        (twiddle_index),
      .read         (twiddle_read[slot]),
      .address      (twiddle_address[slot]),
      .through      (twiddle_through[slot]),
      .swap         (twiddle_swap[slot]),
      .rotation     (twiddle_rotation[slot])
    );

    // a table write takes the port ahead of a read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        twiddle_enable_q[slot] <= 1'b0;
      end else begin
        twiddle_enable_q[slot] <= twiddle_write | twiddle_read[slot];
      end
    end

    always_ff @(posedge clk) begin
      twiddle_address_q[slot] <= twiddle_write ? twiddle_write_address : twiddle_address[slot];
    end

    cfr_sram_256x32 u_table (
      .clk   (clk),
      .ce    (twiddle_enable_q[slot]),
      .we    (twiddle_write_q),
      .addr  (twiddle_address_q[slot]),
      .wdata (twiddle_data_q),
      .rdata (twiddle_rdata[slot])
    );

    // index 0 passes the operand through as a multiply by 2^15
    always_ff @(posedge clk) begin
      if (twiddle_through[slot]) begin
        cosine[slot] <= 16'h8000;
        sine[slot] <= 16'h0000;
      end else if (twiddle_swap[slot]) begin
        cosine[slot] <= twiddle_rdata[slot][15:0];
        sine[slot] <= twiddle_rdata[slot][31:16];
      end else begin
        cosine[slot] <= twiddle_rdata[slot][31:16];
        sine[slot] <= twiddle_rdata[slot][15:0];
      end
      rotation[slot] <= twiddle_rotation[slot];
    end
  end

  // twiddle multiply
  logic signed [W-1:0] z_re [2];
  logic signed [W-1:0] z_im [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_multiplier
    cfr_complex_multiplier u_multiplier (
      .clk      (clk),
      .forward  (forward),
      .rotation (rotation[slot]),
      .in_re    (y_re[slot]),
      .in_im    (y_im[slot]),
      .cosine   (cosine[slot]),
      .sine     (sine[slot]),
      .out_re   (z_re[slot]),
      .out_im   (z_im[slot])
    );
  end

  // position tags along the data path
  localparam int STAGE_B1 = 0;
  localparam int STAGE_M1 = 2;
  localparam int STAGE_M2 = 3;
  localparam int STAGE_OUT = 5;
  localparam int STAGE_SUBTRACT = 6;

  logic stage_valid [7];
  logic [9:0] stage_tag [7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 7; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[STAGE_B1] <= butterfly_valid;
      for (int stage = 1; stage < 6; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
      stage_valid[STAGE_SUBTRACT] <= stage_valid[STAGE_OUT] & subtract_pass;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[STAGE_B1] <= butterfly_tag;
    for (int stage = 1; stage < 7; stage++) begin
      stage_tag[stage] <= stage_tag[stage-1];
    end
  end

  // signal read for the subtract, one word for every two outputs
  assign signal_read = stage_valid[STAGE_M1] & subtract_pass & ~stage_tag[STAGE_M1][0];
  assign signal_read_word = {stage_tag[STAGE_M1][9:3], stage_tag[STAGE_M1][2:1]};

  // band mask on output bins
  logic [8:0] mask_word;
  logic [10:0] band_offset [2];
  logic in_band [2];

  cfr_group_word u_mask_word (
    .group        (stage_tag[STAGE_M2][9:3]),
    .index        (stage_tag[STAGE_M2][2:1]),
    .stride_shift (stride_shift),
    .word         (mask_word)
  );

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      band_offset[slot] <= {mask_word, stage_tag[STAGE_M2][0], 1'(slot)} - band_start;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      in_band[slot] = {1'b0, band_offset[slot]} < band_width;
    end
  end

  // output rounding and saturation
  logic signed [16:0] rounded_re [2];
  logic signed [16:0] rounded_im [2];
  logic signed [15:0] output_re [2];
  logic signed [15:0] output_im [2];

  if (OUTPUT_ROUND > 0) begin : g_output_round
    localparam logic signed [W:0] HALF_STEP = (W+1)'(1) <<< (OUTPUT_ROUND - 1);
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        rounded_re[slot] = 17'(((W+1)'(z_re[slot]) + HALF_STEP) >>> OUTPUT_ROUND);
        rounded_im[slot] = 17'(((W+1)'(z_im[slot]) + HALF_STEP) >>> OUTPUT_ROUND);
      end
    end
  end else begin : g_output_exact
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        rounded_re[slot] = 17'(z_re[slot]);
        rounded_im[slot] = 17'(z_im[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (mask_pass && !in_band[slot]) begin
        output_re[slot] <= 16'sd0;
        output_im[slot] <= 16'sd0;
      end else begin
        output_re[slot] <= (rounded_re[slot] > 17'sd32767) ? 16'sd32767 : (rounded_re[slot] < -17'sd32768) ? -16'sd32768 : 16'(rounded_re[slot]);
        output_im[slot] <= (rounded_im[slot] > 17'sd32767) ? 16'sd32767 : (rounded_im[slot] < -17'sd32768) ? -16'sd32768 : 16'(rounded_im[slot]);
      end
    end
  end

  // subtract: x - rnd(y, k), the shift taken as (y << 17) >> (k + 17)
  logic signed [TERM-1:0] extended_re [2];
  logic signed [TERM-1:0] extended_im [2];
  logic [63:0] round_source_re [2];
  logic [63:0] round_source_im [2];
  logic signed [TERM-1:0] term_re [2];
  logic signed [TERM-1:0] term_im [2];
  logic round_re [2];
  logic round_im [2];
  logic signed [15:0] signal_re [2];
  logic signed [15:0] signal_im [2];
  logic carry_re [2];
  logic carry_im [2];
  logic signed [DIFFERENCE-1:0] difference_re [2];
  logic signed [DIFFERENCE-1:0] difference_im [2];
  logic signed [15:0] updated_re [2];
  logic signed [15:0] updated_im [2];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      extended_re[slot] = TERM'(z_re[slot]) <<< 17;
      extended_im[slot] = TERM'(z_im[slot]) <<< 17;
      round_source_re[slot] = 64'(extended_re[slot]);
      round_source_im[slot] = 64'(extended_im[slot]);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      term_re[slot] <= extended_re[slot] >>> subtract_shift;
      term_im[slot] <= extended_im[slot] >>> subtract_shift;
      if (subtract_shift == 6'd0) begin
        round_re[slot] <= 1'b0;
        round_im[slot] <= 1'b0;
      end else begin
        round_re[slot] <= round_source_re[slot][subtract_shift - 6'd1];
        round_im[slot] <= round_source_im[slot][subtract_shift - 6'd1];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      signal_re[slot] = signal_data[64*stage_tag[STAGE_OUT][0] + 32*slot + 16 +: 16];
      signal_im[slot] = signal_data[64*stage_tag[STAGE_OUT][0] + 32*slot +: 16];
      carry_re[slot] = ~round_re[slot];
      carry_im[slot] = ~round_im[slot];
      difference_re[slot] = DIFFERENCE'(signal_re[slot]) + ~DIFFERENCE'(term_re[slot]) + DIFFERENCE'(carry_re[slot]);
      difference_im[slot] = DIFFERENCE'(signal_im[slot]) + ~DIFFERENCE'(term_im[slot]) + DIFFERENCE'(carry_im[slot]);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      updated_re[slot] <= (difference_re[slot] > DIFFERENCE'(32767)) ? 16'sd32767 : (difference_re[slot] < -DIFFERENCE'(32768)) ? -16'sd32768 : 16'(difference_re[slot]);
      updated_im[slot] <= (difference_im[slot] > DIFFERENCE'(32767)) ? 16'sd32767 : (difference_im[slot] < -DIFFERENCE'(32768)) ? -16'sd32768 : 16'(difference_im[slot]);
    end
  end

  // write assembly: the even step holds lanes 0 and 1, the odd step completes the word
  logic final_valid;
  logic [9:0] final_tag;
  logic [31:0] final_sample [2];
  logic half_clock;
  logic [63:0] half_word;

  assign final_valid = subtract_pass ? stage_valid[STAGE_SUBTRACT] : stage_valid[STAGE_OUT];
  assign final_tag = subtract_pass ? stage_tag[STAGE_SUBTRACT] : stage_tag[STAGE_OUT];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (subtract_pass) begin
        final_sample[slot] = {updated_re[slot], updated_im[slot]};
      end else begin
        final_sample[slot] = {output_re[slot], output_im[slot]};
      end
    end
  end

  cfr_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (final_valid & ~final_tag[0]),
    .test_enable (scan_en),
    .gated_clk   (half_clock)
  );

  always_ff @(posedge half_clock) begin
    half_word <= {final_sample[1], final_sample[0]};
  end

  cfr_group_word u_write_word (
    .group        (final_tag[9:3]),
    .index        (final_tag[2:1]),
    .stride_shift (stride_shift),
    .word         (write_word)
  );

  assign write_valid = final_valid & final_tag[0];
  assign write_last = write_valid & (final_tag == 10'h3FF);
  assign write_data = {final_sample[1], final_sample[0], half_word};

  assign result_valid = final_valid;
  assign result0 = final_sample[0];
  assign result1 = final_sample[1];

endmodule
