module cfr_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [63:0]  beat_data,
  input  logic         processing,
  output logic         loading,
  output logic         symbol_start,
  output logic         load_done,
  output logic         framing_error,
  output logic         write_valid,
  output logic [8:0]   write_word,
  output logic [127:0] write_data,
  output logic         sample_valid,
  output logic         sample_restart
);

  logic        accept_first;
  logic        accept_beat;
  logic [9:0]  beat_index;
  logic [9:0]  count;
  logic        held_clock;
  logic [63:0] held_beat;

  // a first beat starts a symbol unless one is in process, and restarts a load
  assign accept_first = beat_valid & beat_first & ~processing;
  assign accept_beat = accept_first | (beat_valid & loading);
  assign beat_index = accept_first ? 10'd0 : count;

  assign symbol_start = accept_first;
  assign framing_error = accept_first & loading;
  assign load_done = accept_beat & (beat_index == 10'd1023);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      count <= 10'd0;
    end else if (accept_beat) begin
      loading <= ~load_done;
      count <= beat_index + 10'd1;
    end
  end

  // two beats make one word
  cfr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (accept_beat & ~beat_index[0]),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_beat <= beat_data;
  end

  assign write_valid = accept_beat & beat_index[0];
  assign write_word = beat_index[9:1];
  assign write_data = {beat_data, held_beat};

  assign sample_valid = accept_beat;
  assign sample_restart = accept_first;

endmodule
