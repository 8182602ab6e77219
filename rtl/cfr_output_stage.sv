module cfr_output_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tick,
  input  logic start,
  input  logic [10:0] prefix,
  input  logic sym_ready,
  input  logic sym_buffer,
  input  logic signed [9:0] sym_exponent,
  input  logic signed [5:0] sym_out_shift,
  output logic sym_take,
  output logic play_done,
  output logic play_buffer,
  output logic underrun,
  output logic lost,
  output logic rd_en,
  output logic rd_buffer,
  output logic [8:0] rd_word,
  input  logic [127:0] rd_data,
  output logic out_valid,
  output logic [31:0] out_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PLAY = 2'd1;
  localparam logic [1:0] ZERO = 2'd2;

  logic [1:0] mode;
  logic started;
  logic buffer;
  logic [5:0] scale_shift;
  logic [10:0] time_next;
  logic [11:0] remaining;

  // decisions at a tick
  logic take;
  logic empty;
  logic emit;
  logic read;
  logic last;
  logic [10:0] time_now;
  logic [11:0] remaining_now;
  logic [10:0] position;

  assign take = start & sym_ready;
  assign sym_take = take;
  assign empty = start & !sym_ready & started;
  assign lost = start & !sym_ready;
  assign time_now = start ? 11'(0 - prefix) : time_next;
  assign remaining_now = start ? (12'(prefix) + 12'd2048) : remaining;
  assign last = remaining_now == 12'd1;

  always_comb begin
    if (start) begin
      emit = take | empty;
    end else begin
      emit = tick & (mode != IDLE);
    end
  end

  assign read = take | (!start & tick & (mode == PLAY));

  // time index to memory position, the inverse of the digit reversal
  assign position = {time_now[1:0], time_now[3:2], time_now[5:4], time_now[7:6], time_now[9:8], time_now[10]};

  // output scale -(E_x + G), clamped to the range where it still changes the result
  logic signed [11:0] scale_full;
  logic [5:0] scale_shift_next;

  assign scale_full = -(12'(sym_exponent) + 12'(sym_out_shift));

  always_comb begin
    if (scale_full < -16) begin
      scale_shift_next = 6'd0;
    end else if (scale_full > 16) begin
      scale_shift_next = 6'd32;
    end else begin
      scale_shift_next = 6'(scale_full + 12'sd16);
    end
  end

  // playout state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
      started <= 1'b0;
      underrun <= 1'b0;
      play_done <= 1'b0;
      play_buffer <= 1'b0;
    end else begin
      underrun <= empty;
      play_done <= tick & (mode == PLAY) & (start | last);
      if (tick & (mode == PLAY) & (start | last)) begin
        play_buffer <= buffer;
      end
      if (take) begin
        started <= 1'b1;
      end
      if (take) begin
        mode <= PLAY;
      end else if (empty) begin
        mode <= ZERO;
      end else if (start | (tick & last)) begin
        mode <= IDLE;
      end
    end
  end

  // position and symbol registers, loaded at ticks
  logic tick_clk;

  cfr_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick | start),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  logic [1:0] lane;

  always_ff @(posedge tick_clk) begin
    time_next <= time_now + 11'd1;
    remaining <= remaining_now - 12'd1;
    lane <= position[1:0];
    if (take) begin
      buffer <= sym_buffer;
      scale_shift <= scale_shift_next;
    end
  end

  // buffer read
  logic [2:0] valid_line;
  logic [2:0] zero_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_buffer <= 1'b0;
      rd_word <= '0;
      valid_line <= '0;
      zero_line <= '0;
    end else begin
      rd_en <= read;
      rd_buffer <= read & (take ? sym_buffer : buffer);
      rd_word <= read ? position[10:2] : '0;
      valid_line <= {valid_line[1:0], emit};
      zero_line <= {zero_line[1:0], emit & (empty | (!start & (mode == ZERO)))};
    end
  end

  // word and scale travel with the read to its data, three cycles after the tick, so that a start one or two
  // cycles after a tick does not change them for that tick's sample
  logic [1:0] lane_2;
  logic [1:0] lane_3;
  logic [5:0] scale_shift_2;
  logic [5:0] scale_shift_3;
  logic line_clk;

  cfr_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (valid_line[0] | valid_line[1]),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    lane_2 <= lane;
    lane_3 <= lane_2;
    scale_shift_2 <= scale_shift;
    scale_shift_3 <= scale_shift_2;
  end

  // scale, shift with one guard bit
  // the guard value is clamped to 18 bits, which still saturates every sample that would.
  logic [31:0] word;
  logic signed [17:0] guard [2];
  logic signed [17:0] guard_4 [2];
  logic valid_4;
  logic zero_4;
  logic read_clk;

  assign word = rd_data[32*lane_3 +: 32];

  for (genvar c = 0; c < 2; c++) begin : part
    logic signed [15:0] component;
    logic signed [32:0] shifted;

    assign component = word[16*(1-c) +: 16];
    assign shifted = $signed({component, 17'd0}) >>> scale_shift_3;

    always_comb begin
      if (shifted[32:17] != {16{shifted[32]}}) begin
        guard[c] = shifted[32] ? -18'sd131072 : 18'sd131071;
      end else begin
        guard[c] = shifted[17:0];
      end
    end
  end

  cfr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (valid_line[2] & !zero_line[2]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    guard_4 <= guard;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      zero_4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_4 <= valid_line[2];
      zero_4 <= zero_line[2];
      out_valid <= valid_4;
    end
  end

  // round and saturate
  logic [31:0] sample;
  logic [31:0] sample_5;
  logic zero_5;
  logic sample_clk;

  for (genvar c = 0; c < 2; c++) begin : round
    logic signed [18:0] rounded;

    assign rounded = (19'(guard_4[c]) + 19'sd1) >>> 1;

    always_comb begin
      if (rounded > 19'sd32767) begin
        sample[16*(1-c) +: 16] = 16'h7fff;
      end else if (rounded < -19'sd32768) begin
        sample[16*(1-c) +: 16] = 16'h8000;
      end else begin
        sample[16*(1-c) +: 16] = rounded[15:0];
      end
    end
  end

  cfr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (valid_4),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_5 <= sample;
    zero_5 <= zero_4;
  end

  assign out_data = (out_valid & !zero_5) ? sample_5 : '0;

endmodule
