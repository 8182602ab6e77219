module cfr_pass_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_done,
  input  logic        write_last,
  input  logic        buffer_granted,
  input  logic [4:0]  magnitude_bits,

  output logic        buffer_request,
  output logic        processing,
  output logic        symbol_done,
  output logic        capture,
  output logic [4:0]  pass_number,

  output logic        read_valid,
  output logic [1:0]  read_source,
  output logic [8:0]  read_word,
  output logic        return_valid,
  output logic [9:0]  return_index,
  output logic        pass_start,
  output logic        twiddle_start,

  output logic        forward,
  output logic [1:0]  mode,
  output logic [2:0]  stride_shift,
  output logic        twiddle_enable,
  output logic [3:0]  twiddle_shift,
  output logic [1:0]  source,
  output logic [1:0]  destination,
  output logic        clip_pass,
  output logic        mask_pass,
  output logic        subtract_pass,
  output logic [4:0]  read_shift,
  output logic [5:0]  subtract_shift,
  output logic signed [5:0] alignment,
  output logic signed [9:0] signal_exponent
);

  import cfr_pkg::*;

  localparam int W = BUTTERFLY_WIDTH;
  localparam int START_DEPTH = CLIP_LATENCY + 4;

  localparam logic [1:0] BUFFER_A = 2'd0;
  localparam logic [1:0] BUFFER_B = 2'd1;
  localparam logic [1:0] BUFFER_S = 2'd2;

  localparam logic [1:0] MODE_RADIX4 = 2'd0;
  localparam logic [1:0] MODE_STRIDE2 = 2'd1;
  localparam logic [1:0] MODE_RADIX2 = 2'd2;

  logic [4:0] next_number;
  logic [2:0] next_stage;
  logic next_forward;
  logic [1:0] next_mode;
  logic [2:0] next_stride_shift;
  logic next_twiddle_enable;
  logic [3:0] next_twiddle_shift;
  logic [1:0] next_source;
  logic [1:0] next_destination;
  logic next_clip;
  logic next_mask;
  logic next_subtract;

  logic pass_end;
  logic advance;
  logic start_reads;
  logic waiting;
  logic have_buffer;
  logic read_active;
  logic [9:0] read_count;
  logic return_line_valid [3];
  logic [9:0] return_line_index [3];
  logic [START_DEPTH-1:0] start_line;
  logic [1:0] capture_line;
  logic signed [9:0] exponent;
  logic signed [9:0] pass_exponent;
  logic signed [11:0] subtract_exponent;

  // pass schedule
  assign pass_end = write_last & (pass_number != 5'd30);
  assign advance = load_done | pass_end;
  assign next_number = load_done ? 5'd1 : pass_number + 5'd1;

  always_comb begin
    if (next_number <= 5'd6) begin
      next_forward = 1'b0;
      next_stage = 3'(next_number);
    end else if (next_number <= 5'd12) begin
      next_forward = 1'b1;
      next_stage = 3'(next_number - 5'd6);
    end else if (next_number <= 5'd18) begin
      next_forward = 1'b0;
      next_stage = 3'(next_number - 5'd12);
    end else if (next_number <= 5'd24) begin
      next_forward = 1'b1;
      next_stage = 3'(next_number - 5'd18);
    end else begin
      next_forward = 1'b0;
      next_stage = 3'(next_number - 5'd24);
    end
  end

  // inverse: strides 512 to 1, forward: strides 1 to 512
  always_comb begin
    next_twiddle_enable = next_stage != 3'd6;
    if (next_forward) begin
      case (next_stage)
        3'd1: next_stride_shift = 3'd0;
        3'd2: next_stride_shift = 3'd0;
        3'd3: next_stride_shift = 3'd1;
        3'd4: next_stride_shift = 3'd3;
        3'd5: next_stride_shift = 3'd5;
        default: next_stride_shift = 3'd7;
      endcase
      case (next_stage)
        3'd1: next_mode = MODE_RADIX2;
        3'd2: next_mode = MODE_STRIDE2;
        default: next_mode = MODE_RADIX4;
      endcase
      next_twiddle_shift = 4'(2 * next_stage - 1);
    end else begin
      case (next_stage)
        3'd1: next_stride_shift = 3'd7;
        3'd2: next_stride_shift = 3'd5;
        3'd3: next_stride_shift = 3'd3;
        3'd4: next_stride_shift = 3'd1;
        default: next_stride_shift = 3'd0;
      endcase
      case (next_stage)
        3'd5: next_mode = MODE_STRIDE2;
        3'd6: next_mode = MODE_RADIX2;
        default: next_mode = MODE_RADIX4;
      endcase
      next_twiddle_shift = 4'(11 - 2 * next_stage);
    end
  end

  always_comb begin
    next_clip = (next_number == 5'd7) | (next_number == 5'd19);
    next_mask = (next_number == 5'd12) | (next_number == 5'd24);
    next_subtract = (next_number == 5'd18) | (next_number == 5'd30);
    if (next_clip) begin
      next_source = BUFFER_S;
    end else if (next_subtract) begin
      next_source = BUFFER_A;
    end else if (next_number <= 5'd5) begin
      next_source = next_number[0] ? BUFFER_A : BUFFER_B;
    end else if (next_number == 5'd6) begin
      next_source = BUFFER_B;
    end else begin
      next_source = next_number[0] ? BUFFER_B : BUFFER_A;
    end
    if (next_subtract || next_number == 5'd6) begin
      next_destination = BUFFER_S;
    end else if (next_source == BUFFER_A) begin
      next_destination = BUFFER_B;
    end else begin
      next_destination = BUFFER_A;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_number <= 5'd0;
      forward <= 1'b0;
      mode <= MODE_RADIX4;
      stride_shift <= 3'd0;
      twiddle_enable <= 1'b0;
      twiddle_shift <= 4'd0;
      source <= BUFFER_A;
      destination <= BUFFER_B;
      clip_pass <= 1'b0;
      mask_pass <= 1'b0;
      subtract_pass <= 1'b0;
    end else if (advance) begin
      pass_number <= next_number;
      forward <= next_forward;
      mode <= next_mode;
      stride_shift <= next_stride_shift;
      twiddle_enable <= next_twiddle_enable;
      twiddle_shift <= next_twiddle_shift;
      source <= next_source;
      destination <= next_destination;
      clip_pass <= next_clip;
      mask_pass <= next_mask;
      subtract_pass <= next_subtract;
    end
  end

  // symbol state and the wait for a signal buffer before pass 6
  assign symbol_done = write_last & (pass_number == 5'd30);
  assign buffer_request = processing & ~have_buffer & ((pass_number == 5'd5) | (pass_number == 5'd6));
  assign start_reads = load_done | (pass_end & ((next_number != 5'd6) | have_buffer | buffer_granted)) | (waiting & buffer_granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      processing <= 1'b0;
      waiting <= 1'b0;
      have_buffer <= 1'b0;
    end else begin
      if (load_done) begin
        processing <= 1'b1;
      end else if (symbol_done) begin
        processing <= 1'b0;
      end
      if (buffer_granted) begin
        have_buffer <= 1'b1;
      end else if (symbol_done) begin
        have_buffer <= 1'b0;
      end
      if (pass_end && !start_reads) begin
        waiting <= 1'b1;
      end else if (buffer_granted) begin
        waiting <= 1'b0;
      end
    end
  end

  // reads: four words of a group in four cycles, then four idle cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= 10'd0;
    end else if (start_reads) begin
      read_active <= 1'b1;
      read_count <= 10'd0;
    end else if (read_active) begin
      read_count <= read_count + 10'd1;
      if (read_count == 10'd1023) begin
        read_active <= 1'b0;
      end
    end
  end

  assign read_valid = read_active & ~read_count[2];
  assign read_source = source;

  cfr_group_word u_read_word (
    .group        (read_count[9:3]),
    .index        (read_count[1:0]),
    .stride_shift (stride_shift),
    .word         (read_word)
  );

  // data returns three cycles after the request: input register, macro, read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        return_line_valid[stage] <= 1'b0;
      end
    end else begin
      return_line_valid[0] <= read_valid;
      return_line_valid[1] <= return_line_valid[0];
      return_line_valid[2] <= return_line_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    return_line_index[0] <= read_count;
    return_line_index[1] <= return_line_index[0];
    return_line_index[2] <= return_line_index[1];
  end

  assign return_valid = return_line_valid[2];
  assign return_index = return_line_index[2];

  // the twiddle count leads the first butterfly by three cycles
  assign pass_start = read_active & (read_count == 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_line <= '0;
    end else begin
      start_line <= {start_line[START_DEPTH-2:0], pass_start};
    end
  end

  assign twiddle_start = clip_pass ? start_line[CLIP_LATENCY + 3] : start_line[2];

  // block exponents
  assign pass_exponent = exponent - 10'(alignment) + 10'(W - 16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exponent <= 10'sd0;
      signal_exponent <= 10'sd0;
    end else if (load_done) begin
      exponent <= 10'sd0;
    end else if (write_last) begin
      if (subtract_pass) begin
        exponent <= signal_exponent;
      end else begin
        exponent <= pass_exponent;
      end
      if (pass_number == 5'd6) begin
        signal_exponent <= pass_exponent;
      end
    end
  end

  // alignment of the next pass from the largest magnitude just written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_line <= 2'b00;
    end else begin
      capture_line <= {capture_line[0], load_done | write_last};
    end
  end

  assign capture = capture_line[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alignment <= 6'sd0;
    end else if (capture) begin
      alignment <= 6'(W - 4) - 6'(magnitude_bits);
    end
  end

  always_ff @(posedge clk) begin
    if (clip_pass) begin
      read_shift <= 5'(20 - W);
    end else begin
      read_shift <= 5'(alignment + 6'(20 - W));
    end
  end

  // the subtract shift k = E_x - (E_src - a) + 11, offset by 17 and clamped
  assign subtract_exponent = 12'(signal_exponent) - 12'(exponent) + 12'(alignment) + 12'sd28;

  always_ff @(posedge clk) begin
    if (subtract_exponent < 12'sd0) begin
      subtract_shift <= 6'd0;
    end else if (subtract_exponent > 12'(W + 17)) begin
      subtract_shift <= 6'(W + 17);
    end else begin
      subtract_shift <= 6'(subtract_exponent);
    end
  end

endmodule
