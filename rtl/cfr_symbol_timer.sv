module cfr_symbol_timer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sym_strobe,

  input  logic [10:0]  prefix_normal,
  input  logic [10:0]  prefix_long,
  input  logic [127:0] start_delay,
  input  logic         symbol_number_write,
  input  logic [3:0]   symbol_number_data,
  output logic [3:0]   symbol_number,
  output logic         synced,

  output logic         tick,
  output logic [7:0]   start,
  output logic [10:0]  prefix
);

  // 61.44 MHz from 1 GHz, 192 / 3125
  localparam logic [11:0] TICK_STEP = 12'd192;
  localparam logic [11:0] TICK_MODULUS = 12'd3125;
  localparam logic [3:0] LAST_SYMBOL = 4'd13;

  logic        strobe_q;
  logic        slot;
  logic [11:0] phase;
  logic        phase_wrap;
  logic        tick_now;
  logic [7:0]  start_now;

  // west pin register
  always_ff @(posedge clk) begin
    strobe_q <= sym_strobe;
  end

  // sample tick, restarted with a tick by every strobe
  assign phase_wrap = (phase >= TICK_MODULUS - TICK_STEP);
  assign tick_now = strobe_q | phase_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (strobe_q) begin
      phase <= '0;
    end else if (phase_wrap) begin
      phase <= phase - (TICK_MODULUS - TICK_STEP);
    end else begin
      phase <= phase + TICK_STEP;
    end
  end

  // symbol number and slot prefix
  assign slot = strobe_q & synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (symbol_number_write) begin
      synced <= 1'b1;
    end
  end

  cfr_gated_register #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_symbol_number (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (symbol_number_write | slot),
    .d       (symbol_number_write ? ((symbol_number_data > LAST_SYMBOL) ? 4'd0 : symbol_number_data) :
              ((symbol_number == LAST_SYMBOL) ? 4'd0 : symbol_number + 4'd1)),
    .q       (symbol_number)
  );

  cfr_gated_register #(
    .WIDTH       (11),
    .RESET_VALUE (11'd0)
  ) u_prefix (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (slot),
    .d       ((symbol_number == 4'd0) ? prefix_long : prefix_normal),
    .q       (prefix)
  );

  // lane start delays
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [15:0] delay;
    logic [15:0] remaining;
    logic        pending;

    assign delay = start_delay[16*lane+:16];

    // remaining stops at 1, the cycle from which the lane may start
    assign start_now[lane] = slot ? (delay == 16'd0) : (pending & (remaining[15:1] == 15'd0) & tick_now);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else if (slot) begin
        // a slot replaces a start that is still pending
        pending <= (delay != 16'd0);
      end else if (start_now[lane]) begin
        pending <= 1'b0;
      end
    end

    cfr_gated_register #(
      .WIDTH       (16),
      .RESET_VALUE (16'd0)
    ) u_remaining (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (slot | (pending & (remaining[15:1] != 15'd0))),
      .d       (slot ? delay : remaining - 16'd1),
      .q       (remaining)
    );
  end

  // outputs to the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
      start <= '0;
    end else begin
      tick <= tick_now;
      start <= start_now;
    end
  end

endmodule
