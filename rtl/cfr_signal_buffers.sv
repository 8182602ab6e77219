module cfr_signal_buffers (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       buffer_request,
  output logic       buffer_granted,
  output logic       signal_buffer,

  input  logic       symbol_active,
  input  logic       symbol_start,
  input  logic       symbol_done,
  input  logic signed [9:0] symbol_exponent,
  input  logic signed [5:0] symbol_out_shift,

  input  logic       lost,
  input  logic       sym_take,
  input  logic       play_done,
  input  logic       play_buffer,
  output logic       sym_ready,
  output logic       sym_buffer,
  output logic signed [9:0] sym_exponent,
  output logic signed [5:0] sym_out_shift
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WRITING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] PLAYING = 2'd3;

  logic [1:0] state [2];
  logic       free [2];
  logic       ready [2];
  logic       last_granted;
  logic       choice;
  logic       oldest;
  logic       late;
  logic       drop;
  logic       keep [2];
  logic       keep_clock [2];
  logic signed [9:0] exponent [2];
  logic signed [5:0] out_shift [2];

  assign free[0] = state[0] == FREE;
  assign free[1] = state[1] == FREE;
  assign ready[0] = state[0] == READY;
  assign ready[1] = state[1] == READY;

  // buffer C first after reset, then the one not used last when both are free
  assign choice = (free[0] & free[1]) ? ~last_granted : free[1];
  assign buffer_granted = buffer_request & (free[0] | free[1]);

  assign sym_ready = ready[0] | ready[1];
  assign sym_buffer = (ready[0] & ready[1]) ? oldest : ready[1];
  assign sym_exponent = exponent[sym_buffer];
  // a start that finds no symbol ready drops the one loading or in process, also when it completes in that cycle
  assign drop = late | (lost & symbol_active);
  assign sym_out_shift = out_shift[sym_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
      last_granted <= 1'b1;
      signal_buffer <= 1'b0;
      oldest <= 1'b0;
    end else begin
      if (buffer_granted) begin
        state[choice] <= WRITING;
        last_granted <= choice;
        signal_buffer <= choice;
      end
      if (symbol_done) begin
        state[signal_buffer] <= drop ? FREE : READY;
        // the other buffer, when ready, holds the older symbol
        if (!drop && ready[~signal_buffer]) begin
          oldest <= ~signal_buffer;
        end
      end
      if (sym_take) begin
        state[sym_buffer] <= PLAYING;
      end
      if (play_done && state[play_buffer] == PLAYING) begin
        state[play_buffer] <= FREE;
      end
    end
  end

  // a start that finds no symbol ready makes the one loading or in process late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late <= 1'b0;
    end else if (lost && symbol_active) begin
      late <= 1'b1;
    end else if (symbol_start) begin
      late <= 1'b0;
    end
  end

  // exponent and output shift travel with the buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_keep
    logic signed [9:0] held_exponent;
    logic signed [5:0] held_out_shift;

    assign keep[buffer] = symbol_done & (signal_buffer == 1'(buffer));

    cfr_clock_gate u_keep_gate (
      .clk         (clk),
      .enable      (keep[buffer]),
      .test_enable (scan_en),
      .gated_clk   (keep_clock[buffer])
    );

    always_ff @(posedge keep_clock[buffer]) begin
      held_exponent <= symbol_exponent;
      held_out_shift <= symbol_out_shift;
    end
  end

  assign exponent[0] = g_keep[0].held_exponent;
  assign exponent[1] = g_keep[1].held_exponent;
  assign out_shift[0] = g_keep[0].held_out_shift;
  assign out_shift[1] = g_keep[1].held_out_shift;

endmodule
