module cfr_register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access,
  input  logic         access_write,
  input  logic [9:0]   access_word,
  input  logic [31:0]  access_data,
  output logic [31:0]  read_data,
  output logic         read_error,

  output logic [15:0]  clip_level,
  output logic [10:0]  band_start,
  output logic [11:0]  band_width,
  output logic [5:0]   out_shift,
  output logic         twiddle_write,
  output logic [7:0]   twiddle_addr,
  output logic [31:0]  twiddle_data,

  output logic [10:0]  prefix_normal,
  output logic [10:0]  prefix_long,
  output logic [127:0] start_delay,
  output logic         symbol_number_write,
  output logic [3:0]   symbol_number_data,
  input  logic [3:0]   symbol_number,
  input  logic         synced,

  input  logic [7:0]   slice_busy,
  input  logic [7:0]   slice_underrun,
  input  logic [7:0]   slice_framing_error
);

  localparam logic [9:0] WORD_CLIP_LEVEL = 10'h000;
  localparam logic [9:0] WORD_BAND_START = 10'h001;
  localparam logic [9:0] WORD_BAND_WIDTH = 10'h002;
  localparam logic [9:0] WORD_OUT_SHIFT = 10'h003;
  localparam logic [9:0] WORD_PREFIX_NORMAL = 10'h004;
  localparam logic [9:0] WORD_PREFIX_LONG = 10'h005;
  localparam logic [9:0] WORD_SYMBOL_NUMBER = 10'h006;

  logic        write;
  logic [11:0] band_width_field;
  logic [15:0] underruns [8];
  logic [15:0] framing_errors [8];

  assign write = access & access_write;

  // configuration
  cfr_gated_register #(
    .WIDTH       (16),
    .RESET_VALUE (16'hffff)
  ) u_clip_level (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write & (access_word == WORD_CLIP_LEVEL)),
    .d       (access_data[15:0]),
    .q       (clip_level)
  );

  cfr_gated_register #(
    .WIDTH       (11),
    .RESET_VALUE (11'd0)
  ) u_band_start (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write & (access_word == WORD_BAND_START)),
    .d       (access_data[10:0]),
    .q       (band_start)
  );

  cfr_gated_register #(
    .WIDTH       (12),
    .RESET_VALUE (12'd2048)
  ) u_band_width (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write & (access_word == WORD_BAND_WIDTH)),
    .d       (access_data[11:0]),
    .q       (band_width_field)
  );

  // widths above the full band act as the full band
  assign band_width = (band_width_field > 12'd2048) ? 12'd2048 : band_width_field;

  cfr_gated_register #(
    .WIDTH       (6),
    .RESET_VALUE (6'd0)
  ) u_out_shift (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write & (access_word == WORD_OUT_SHIFT)),
    .d       (access_data[5:0]),
    .q       (out_shift)
  );

  cfr_gated_register #(
    .WIDTH       (11),
    .RESET_VALUE (11'd144)
  ) u_prefix_normal (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write & (access_word == WORD_PREFIX_NORMAL)),
    .d       (access_data[10:0]),
    .q       (prefix_normal)
  );

  cfr_gated_register #(
    .WIDTH       (11),
    .RESET_VALUE (11'd176)
  ) u_prefix_long (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write & (access_word == WORD_PREFIX_LONG)),
    .d       (access_data[10:0]),
    .q       (prefix_long)
  );

  // symbol number lives in the timer
  assign symbol_number_write = write & (access_word == WORD_SYMBOL_NUMBER);
  assign symbol_number_data = access_data[3:0];

  // twiddle table, broadcast to every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_write <= 1'b0;
    end else begin
      twiddle_write <= write & (access_word[9:8] == 2'b01);
    end
  end

  // the captured request is held for many cycles after the pulse
  assign twiddle_addr = access_word[7:0];
  assign twiddle_data = access_data;

  // lane registers and counters
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic underrun_clear;
    logic framing_clear;

    cfr_gated_register #(
      .WIDTH       (16),
      .RESET_VALUE (16'd0)
    ) u_start_delay (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write & (access_word == 10'(8 + lane))),
      .d       (access_data[15:0]),
      .q       (start_delay[16*lane+:16])
    );

    // a write clears a counter and wins over an event in the same cycle
    assign underrun_clear = write & (access_word == 10'(16 + lane));
    assign framing_clear = write & (access_word == 10'(24 + lane));

    cfr_gated_register #(
      .WIDTH       (16),
      .RESET_VALUE (16'd0)
    ) u_underruns (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (underrun_clear | (slice_underrun[lane] & (underruns[lane] != 16'hffff))),
      .d       (underrun_clear ? 16'd0 : underruns[lane] + 16'd1),
      .q       (underruns[lane])
    );

    cfr_gated_register #(
      .WIDTH       (16),
      .RESET_VALUE (16'd0)
    ) u_framing_errors (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (framing_clear | (slice_framing_error[lane] & (framing_errors[lane] != 16'hffff))),
      .d       (framing_clear ? 16'd0 : framing_errors[lane] + 16'd1),
      .q       (framing_errors[lane])
    );
  end

  // read
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (access_word[9:8] == 2'b01) begin
      read_data = '0;
    end else if (access_word[9:5] != 5'd0) begin
      read_error = 1'b1;
    end else begin
      case (access_word[4:3])
        2'd0: begin
          case (access_word[2:0])
            3'd0: read_data = {16'd0, clip_level};
            3'd1: read_data = {21'd0, band_start};
            3'd2: read_data = {20'd0, band_width_field};
            3'd3: read_data = {26'd0, out_shift};
            3'd4: read_data = {21'd0, prefix_normal};
            3'd5: read_data = {21'd0, prefix_long};
            3'd6: read_data = {28'd0, symbol_number};
            default: read_data = {23'd0, synced, slice_busy};
          endcase
        end
        2'd1: read_data = {16'd0, start_delay[16*access_word[2:0]+:16]};
        2'd2: read_data = {16'd0, underruns[access_word[2:0]]};
        default: read_data = {16'd0, framing_errors[access_word[2:0]]};
      endcase
    end
  end

endmodule
