module cfr_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic [31:0] out_data,

  input  logic        tmr_tick,
  input  logic        tmr_start,
  input  logic [10:0] tmr_prefix,

  input  logic [15:0] cfg_clip_level,
  input  logic [10:0] cfg_band_start,
  input  logic [11:0] cfg_band_width,
  input  logic [5:0]  cfg_out_shift,
  input  logic        cfg_twiddle_write,
  input  logic [7:0]  cfg_twiddle_addr,
  input  logic [31:0] cfg_twiddle_data,

  output logic        sts_busy,
  output logic        sts_underrun,
  output logic        sts_framing_error
);


  import cfr_pkg::*;

  localparam logic [1:0] BUFFER_A = 2'd0;
  localparam logic [1:0] BUFFER_B = 2'd1;
  localparam logic [1:0] BUFFER_S = 2'd2;

  // port registers
  logic        reset_n;
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic        tick;
  logic        start;
  logic [10:0] prefix;
  logic [15:0] clip_level_port;
  logic [10:0] band_start_port;
  logic [11:0] band_width_port;
  logic [5:0]  out_shift_port;
  logic        twiddle_write;
  logic [7:0]  twiddle_address;
  logic [31:0] twiddle_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      tick <= 1'b0;
      start <= 1'b0;
      twiddle_write <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      tick <= tmr_tick;
      start <= tmr_start;
      twiddle_write <= cfg_twiddle_write;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= in_first;
    beat_data <= in_data;
    prefix <= tmr_prefix;
    clip_level_port <= cfg_clip_level;
    band_start_port <= cfg_band_start;
    band_width_port <= cfg_band_width;
    out_shift_port <= cfg_out_shift;
    twiddle_address <= cfg_twiddle_addr;
    twiddle_data <= cfg_twiddle_data;
  end

  assign scan_out = 4'b0000;

  // load
  logic         processing;
  logic         loading;
  logic         symbol_start;
  logic         load_done;
  logic         framing_error;
  logic         load_write;
  logic [8:0]   load_word;
  logic [127:0] load_data;
  logic         load_sample_valid;
  logic         load_sample_restart;

  cfr_load u_load (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_data      (beat_data),
    .processing     (processing),
    .loading        (loading),
    .symbol_start   (symbol_start),
    .load_done      (load_done),
    .framing_error  (framing_error),
    .write_valid    (load_write),
    .write_word     (load_word),
    .write_data     (load_data),
    .sample_valid   (load_sample_valid),
    .sample_restart (load_sample_restart)
  );

  // configuration of the symbol, taken at its last beat
  logic        symbol_config_clock;
  logic [15:0] symbol_clip_level;
  logic [10:0] symbol_band_start;
  logic [11:0] symbol_band_width;
  logic signed [5:0] symbol_out_shift;

  cfr_clock_gate u_symbol_config_gate (
    .clk         (clk),
    .enable      (load_done),
    .test_enable (scan_en),
    .gated_clk   (symbol_config_clock)
  );

  always_ff @(posedge symbol_config_clock) begin
    symbol_clip_level <= clip_level_port;
    symbol_band_start <= band_start_port;
    symbol_band_width <= (band_width_port > 12'd2048) ? 12'd2048 : band_width_port;
    symbol_out_shift <= out_shift_port;
  end

  // pass sequencer
  logic        write_last;
  logic        buffer_granted;
  logic [4:0]  magnitude_bits;
  logic        buffer_request;
  logic        symbol_done;
  logic        capture;
  logic [4:0]  pass_number;
  logic        read_valid;
  logic [1:0]  read_source;
  logic [8:0]  read_word;
  logic        return_valid;
  logic [9:0]  return_index;
  logic        pass_start;
  logic        twiddle_start;
  logic        forward;
  logic [1:0]  mode;
  logic [2:0]  stride_shift;
  logic        twiddle_enable;
  logic [3:0]  twiddle_shift;
  logic [1:0]  source;
  logic [1:0]  destination;
  logic        clip_pass;
  logic        mask_pass;
  logic        subtract_pass;
  logic [4:0]  read_shift;
  logic [5:0]  subtract_shift;
  logic signed [5:0] alignment;
  logic signed [9:0] signal_exponent;

  cfr_pass_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (reset_n),
    .load_done       (load_done),
    .write_last      (write_last),
    .buffer_granted  (buffer_granted),
    .magnitude_bits  (magnitude_bits),
    .buffer_request  (buffer_request),
    .processing      (processing),
    .symbol_done     (symbol_done),
    .capture         (capture),
    .pass_number     (pass_number),
    .read_valid      (read_valid),
    .read_source     (read_source),
    .read_word       (read_word),
    .return_valid    (return_valid),
    .return_index    (return_index),
    .pass_start      (pass_start),
    .twiddle_start   (twiddle_start),
    .forward         (forward),
    .mode            (mode),
    .stride_shift    (stride_shift),
    .twiddle_enable  (twiddle_enable),
    .twiddle_shift   (twiddle_shift),
    .source          (source),
    .destination     (destination),
    .clip_pass       (clip_pass),
    .mask_pass       (mask_pass),
    .subtract_pass   (subtract_pass),
    .read_shift      (read_shift),
    .subtract_shift  (subtract_shift),
    .alignment       (alignment),
    .signal_exponent (signal_exponent)
  );

  // engine
  logic [127:0] read_data [4];
  logic         signal_buffer;
  logic [127:0] source_data;
  logic [127:0] signal_data;
  logic         signal_read;
  logic [8:0]   signal_read_word;
  logic         engine_write;
  logic [8:0]   engine_word;
  logic [127:0] engine_data;
  logic         result_valid;
  logic [31:0]  result0;
  logic [31:0]  result1;

  assign signal_data = signal_buffer ? read_data[3] : read_data[2];

  always_comb begin
    case (source)
      BUFFER_A: source_data = read_data[0];
      BUFFER_B: source_data = read_data[1];
      default: source_data = signal_data;
    endcase
  end

  cfr_engine u_engine (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .pass_start            (pass_start),
    .forward               (forward),
    .mode                  (mode),
    .stride_shift          (stride_shift),
    .twiddle_enable        (twiddle_enable),
    .twiddle_shift         (twiddle_shift),
    .clip_pass             (clip_pass),
    .mask_pass             (mask_pass),
    .subtract_pass         (subtract_pass),
    .read_shift            (read_shift),
    .subtract_shift        (subtract_shift),
    .band_start            (symbol_band_start),
    .band_width            (symbol_band_width),
    .signal_exponent       (signal_exponent),
    .out_shift             (symbol_out_shift),
    .clip_level            (symbol_clip_level),
    .alignment             (alignment),
    .return_valid          (return_valid),
    .return_index          (return_index),
    .source_data           (source_data),
    .signal_data           (signal_data),
    .twiddle_start         (twiddle_start),
    .twiddle_write         (twiddle_write),
    .twiddle_write_address (twiddle_address),
    .twiddle_write_data    (twiddle_data),
    .signal_read           (signal_read),
    .signal_read_word      (signal_read_word),
    .write_valid           (engine_write),
    .write_last            (write_last),
    .write_word            (engine_word),
    .write_data            (engine_data),
    .result_valid          (result_valid),
    .result0               (result0),
    .result1               (result1)
  );

  // largest magnitude written by the load or a pass
  logic load_samples;

  assign load_samples = loading | symbol_start;

  cfr_magnitude_monitor u_monitor (
    .clk            (clk),
    .rst_n          (reset_n),
    .sample_valid   (load_samples ? load_sample_valid : result_valid),
    .sample_restart (load_sample_restart),
    .sample0        (load_samples ? beat_data[31:0] : result0),
    .sample1        (load_samples ? beat_data[63:32] : result1),
    .capture        (capture),
    .magnitude_bits (magnitude_bits)
  );

  // signal buffer roles
  logic        underrun;
  logic        lost;
  logic        sym_take;
  logic        play_done;
  logic        play_buffer;
  logic        sym_ready;
  logic        sym_buffer;
  logic signed [9:0] sym_exponent;
  logic signed [5:0] sym_out_shift;

  cfr_signal_buffers u_signal_buffers (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .buffer_request   (buffer_request),
    .buffer_granted   (buffer_granted),
    .signal_buffer    (signal_buffer),
    .symbol_active    (loading | processing),
    .symbol_start     (symbol_start),
    .symbol_done      (symbol_done),
    .symbol_exponent  (signal_exponent),
    .symbol_out_shift (symbol_out_shift),
    .lost             (lost),
    .sym_take         (sym_take),
    .play_done        (play_done),
    .play_buffer      (play_buffer),
    .sym_ready        (sym_ready),
    .sym_buffer       (sym_buffer),
    .sym_exponent     (sym_exponent),
    .sym_out_shift    (sym_out_shift)
  );

  // buffer requests: A, B, C, D
  logic         request_valid [4];
  logic         request_write [4];
  logic [8:0]   request_word [4];
  logic [127:0] request_data [4];
  logic [1:0]   engine_target [4];
  logic         playout_read [4];
  logic         playout_enable;
  logic         playout_buffer;
  logic [8:0]   playout_word;

  assign engine_target[0] = BUFFER_A;
  assign engine_target[1] = BUFFER_B;
  assign engine_target[2] = signal_buffer ? 2'd3 : BUFFER_S;
  assign engine_target[3] = signal_buffer ? BUFFER_S : 2'd3;

  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      request_write[buffer] = engine_write & (destination == engine_target[buffer]);
      request_valid[buffer] = request_write[buffer] | (read_valid & (read_source == engine_target[buffer]));
      request_word[buffer] = request_write[buffer] ? engine_word : read_word;
      request_data[buffer] = engine_data;
    end
    if (signal_read) begin
      request_valid[{1'b1, signal_buffer}] = 1'b1;
      request_word[{1'b1, signal_buffer}] = signal_read_word;
    end
    if (load_write) begin
      request_valid[0] = 1'b1;
      request_write[0] = 1'b1;
      request_word[0] = load_word;
      request_data[0] = load_data;
    end
  end

  assign playout_read[0] = 1'b0;
  assign playout_read[1] = 1'b0;
  assign playout_read[2] = playout_enable & ~playout_buffer;
  assign playout_read[3] = playout_enable & playout_buffer;

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_buffer
    cfr_sample_buffer u_buffer (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .request_valid (request_valid[buffer]),
      .request_write (request_write[buffer]),
      .request_word  (request_word[buffer]),
      .request_data  (request_data[buffer]),
      .playout_read  (playout_read[buffer]),
      .playout_word  (playout_word),
      .read_data     (read_data[buffer])
    );
  end

  // playout
  logic [1:0]  playout_line;
  logic        output_valid;
  logic [31:0] output_data;

  always_ff @(posedge clk) begin
    playout_line <= {playout_line[0], playout_buffer};
  end

  cfr_output_stage u_output_stage (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .tick          (tick),
    .start         (start),
    .prefix        (prefix),
    .sym_ready     (sym_ready),
    .sym_buffer    (sym_buffer),
    .sym_exponent  (sym_exponent),
    .sym_out_shift (sym_out_shift),
    .sym_take      (sym_take),
    .play_done     (play_done),
    .play_buffer   (play_buffer),
    .underrun      (underrun),
    .lost          (lost),
    .rd_en         (playout_enable),
    .rd_buffer     (playout_buffer),
    .rd_word       (playout_word),
    .rd_data       (playout_line[1] ? read_data[3] : read_data[2]),
    .out_valid     (output_valid),
    .out_data      (output_data)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
      sts_busy <= 1'b0;
      sts_underrun <= 1'b0;
      sts_framing_error <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      in_ready <= ~(loading | processing | symbol_start);
      sts_busy <= loading | processing | symbol_start;
      sts_underrun <= underrun;
      sts_framing_error <= framing_error;
      out_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= output_data;
  end

endmodule
