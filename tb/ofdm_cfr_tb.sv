`timescale 1ns/1ps

module ofdm_cfr_tb;

  // burst lead and first lane delay of the nominal schedule
  localparam int TLEAD_CYCLES = 32220;
  localparam int FIRST_LANE_DELAY = 0;

  // pipeline depths at the pins, in clk edges
  localparam int STROBE_TO_SAMPLE_CYCLES = 16;

  // first beat at the pins to the last write of each pass
  localparam int INPUT_CYCLES = 6;
  localparam int LOAD_CYCLES = 1025;
  localparam int PASS_CYCLES = 1037;
  localparam int SUBTRACT_PASS_CYCLES = 1038;
  localparam int CLIP_PASS_CYCLES = 1050;

  // rst_n at the pins to the reset register beside the slice's pin
  localparam int RESET_TO_SLICE_CYCLES = 7;

  // control outputs are known by the end of a minimum-length core reset
  localparam int RESET_ENTRY_CYCLES = 32;
  localparam int READY_RELEASE_CYCLES = 3;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;

  localparam int SLOT_CYCLES = 35677;
  localparam int LONG_SLOT_CYCLES = 36198;
  localparam int SYMBOL_SAMPLES = 2048;
  localparam int FABRIC_STAGES = 3;
  localparam int QUEUE_DEPTH = 8;
  localparam int LINE_DEPTH = 64;
  localparam int APB_TIMEOUT = 400;
  localparam int APB_ACCESS_CYCLES = 10;

  // the pclk side sees the core reset 6 clk cycles after the pin, through its own two-stage synchronizer, so a
  // completion already under way can still show for 4 pclk periods after the pin falls
  localparam real CORE_RESET_PREADY_NS = 40.0;

  // completion and start closer than this cannot be judged from the pins
  localparam int JUDGE_WINDOW = 24;

  localparam logic [11:0] ADDRESS_CLIP_LEVEL = 12'h000;
  localparam logic [11:0] ADDRESS_BAND_START = 12'h004;
  localparam logic [11:0] ADDRESS_BAND_WIDTH = 12'h008;
  localparam logic [11:0] ADDRESS_OUT_SHIFT = 12'h00c;
  localparam logic [11:0] ADDRESS_PREFIX_NORMAL = 12'h010;
  localparam logic [11:0] ADDRESS_PREFIX_LONG = 12'h014;
  localparam logic [11:0] ADDRESS_SYMBOL_NUMBER = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS = 12'h01c;
  localparam logic [11:0] ADDRESS_START_DELAY = 12'h020;
  localparam logic [11:0] ADDRESS_UNDERRUNS = 12'h040;
  localparam logic [11:0] ADDRESS_FRAMING_ERRORS = 12'h060;
  localparam logic [11:0] ADDRESS_TWIDDLE = 12'h400;

  `include "tb/cfr_tb_vectors.svh"

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  logic pc_valid = 1'b0;
  logic pc_first = 1'b0;
  logic [63:0] pc_data = '0;
  logic [2:0] pc_antenna = '0;
  logic [7:0] pc_ready;

  logic sym_strobe = 1'b0;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [7:0] uc_valid;
  logic [255:0] uc_data;

  logic [511:0] fab_in_data = '0;
  logic fab_in_valid = 1'b0;
  logic fab_in_credit;
  logic [511:0] fab_out_data;
  logic fab_out_valid;
  logic fab_out_credit = 1'b0;

  ofdm_cfr dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pc_valid       (pc_valid),
    .pc_first       (pc_first),
    .pc_data        (pc_data),
    .pc_antenna     (pc_antenna),
    .pc_ready       (pc_ready),
    .sym_strobe     (sym_strobe),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .uc_valid       (uc_valid),
    .uc_data        (uc_data),
    .fab_in_data    (fab_in_data),
    .fab_in_valid   (fab_in_valid),
    .fab_in_credit  (fab_in_credit),
    .fab_out_data   (fab_out_data),
    .fab_out_valid  (fab_out_valid),
    .fab_out_credit (fab_out_credit)
  );

  // clocks
  string test_name;
  real clk_period = 1.0;
  int cycle = 0;
  int pclk_cycle = 0;
  realtime clk_edge_time = 0.0;
  realtime pclk_edge_time = 0.0;
  realtime clk_drive_time = -1.0;
  realtime pclk_drive_time = -1.0;

  // inputs change a quarter period after the rising edge, clear of the clock gates' enable latches
  event clk_drive;
  event pclk_drive;
  int watchdog_cycles = 400000;
  bit trace = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_period = text.atoreal();
    end
    forever begin
      #(clk_period / 2.0);
      cycle++;
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(clk_period / 4.0);
      clk_drive_time = $realtime;
      -> clk_drive;
      #(clk_period / 4.0);
      clk = 1'b0;
    end
  end

  // pclk is 10 ns with a phase that never meets a clk edge, and pclk_shift moves that phase once
  realtime pclk_shift = 0.0;

  initial begin
    #0.37;
    forever begin
      #(5.0 + pclk_shift);
      pclk_shift = 0.0;
      pclk_cycle++;
      pclk_edge_time = $realtime;
      pclk = 1'b1;
      #2.5;
      pclk_drive_time = $realtime;
      -> pclk_drive;
      #2.5;
      pclk = 1'b0;
    end
  end

  // register shadows
  logic [15:0] reg_clip_level;
  logic [10:0] reg_band_start;
  logic [11:0] reg_band_width;
  logic [5:0] reg_out_shift;
  logic [10:0] reg_prefix_normal;
  logic [10:0] reg_prefix_long;
  logic [15:0] reg_start_delay [8];
  bit timer_synced;
  int timer_number;
  int expected_underruns [8];
  int expected_framing [8];

  function automatic void shadow_reset();
    reg_clip_level = 16'hffff;
    reg_band_start = 11'd0;
    reg_band_width = 12'd2048;
    reg_out_shift = 6'd0;
    reg_prefix_normal = 11'd144;
    reg_prefix_long = 11'd176;
    timer_synced = 1'b0;
    timer_number = 0;
    for (int a = 0; a < 8; a++) begin
      reg_start_delay[a] = 16'd0;
      expected_underruns[a] = 0;
      expected_framing[a] = 0;
    end
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    int lane;
    lane = int'(address[4:2]);
    if (address == ADDRESS_CLIP_LEVEL) begin
      reg_clip_level = data[15:0];
    end else if (address == ADDRESS_BAND_START) begin
      reg_band_start = data[10:0];
    end else if (address == ADDRESS_BAND_WIDTH) begin
      reg_band_width = data[11:0];
    end else if (address == ADDRESS_OUT_SHIFT) begin
      reg_out_shift = data[5:0];
    end else if (address == ADDRESS_PREFIX_NORMAL) begin
      reg_prefix_normal = data[10:0];
    end else if (address == ADDRESS_PREFIX_LONG) begin
      reg_prefix_long = data[10:0];
    end else if (address == ADDRESS_SYMBOL_NUMBER) begin
      timer_synced = 1'b1;
      timer_number = data[3:0] >= 14 ? 0 : int'(data[3:0]);
    end else if (address[11:5] == ADDRESS_START_DELAY[11:5]) begin
      reg_start_delay[lane] = data[15:0];
    end else if (address[11:5] == ADDRESS_UNDERRUNS[11:5]) begin
      expected_underruns[lane] = 0;
    end else if (address[11:5] == ADDRESS_FRAMING_ERRORS[11:5]) begin
      expected_framing[lane] = 0;
    end
  endfunction

  // value and error that a read must return; -1 in the mask bits that are not judged
  function automatic logic [31:0] read_value(logic [11:0] address, output bit error, output logic [31:0] mask);
    int lane;
    lane = int'(address[4:2]);
    error = 1'b0;
    mask = 32'hffff_ffff;
    if (address == ADDRESS_CLIP_LEVEL) begin
      return {16'd0, reg_clip_level};
    end else if (address == ADDRESS_BAND_START) begin
      return {21'd0, reg_band_start};
    end else if (address == ADDRESS_BAND_WIDTH) begin
      return {20'd0, reg_band_width};
    end else if (address == ADDRESS_OUT_SHIFT) begin
      return {26'd0, reg_out_shift};
    end else if (address == ADDRESS_PREFIX_NORMAL) begin
      return {21'd0, reg_prefix_normal};
    end else if (address == ADDRESS_PREFIX_LONG) begin
      return {21'd0, reg_prefix_long};
    end else if (address == ADDRESS_SYMBOL_NUMBER) begin
      return timer_number;
    end else if (address == ADDRESS_STATUS) begin
      mask = {24'hffffff, busy_settled};
      return {23'd0, timer_synced, busy_model};
    end else if (address[11:5] == ADDRESS_START_DELAY[11:5]) begin
      return {16'd0, reg_start_delay[lane]};
    end else if (address[11:5] == ADDRESS_UNDERRUNS[11:5]) begin
      return expected_underruns[lane] > 65535 ? 32'd65535 : expected_underruns[lane];
    end else if (address[11:5] == ADDRESS_FRAMING_ERRORS[11:5]) begin
      return expected_framing[lane] > 65535 ? 32'd65535 : expected_framing[lane];
    end else if (address[11:10] == 2'b01) begin
      return 32'd0;
    end
    error = 1'b1;
    return 32'd0;
  endfunction

  // lane model: pending start, playout and the symbols each slice holds
  int lane_pending [8];
  int lane_strobe [8];
  int lane_delay [8];
  int lane_prefix [8];
  bit lane_started [8];
  bit lane_playing [8];
  int lane_index [8];
  int lane_length [8];
  int lane_play_prefix [8];
  int lane_symbol [8];
  int lane_starts [8];

  int entry_symbol [8][QUEUE_DEPTH];
  int entry_first [8][QUEUE_DEPTH];
  int entry_beats [8][QUEUE_DEPTH];
  int entry_done [8][QUEUE_DEPTH];
  int queue_head [8];
  int queue_count [8];
  int process_slot [8];
  int late_start [8];
  int sender_symbol [8];
  int symbol_cycles_last [8];

  int tick_accumulator;
  bit allow_underrun = 1'b1;
  int latency_max;
  int symbol_cycles_max;
  bit measure_figures;
  int compare_from;
  int mismatches;
  int symbols_played = 0;
  bit error_flag;

  logic [7:0] expect_valid [LINE_DEPTH];
  logic [31:0] expect_data [LINE_DEPTH][8];
  int expect_symbol [LINE_DEPTH][8];
  int expect_position [LINE_DEPTH][8];

  // slice busy as STATUS shows it, judged only where it has been steady for a while
  localparam int BUSY_SETTLE_CYCLES = 200;
  logic [7:0] busy_model;
  logic [7:0] busy_settled;
  int busy_change [8];

  bit armed;
  int reset_low_edges;
  int reset_high_edges;
  logic [7:0] last_ready;
  logic [7:0] close_due;
  realtime core_reset_time;
  realtime core_release_time;
  realtime last_reset_time = 0.0;

  function automatic void model_reset(int now);
    shadow_reset();
    tick_accumulator = 0;
    compare_from = now + RESET_ENTRY_CYCLES;
    for (int a = 0; a < 8; a++) begin
      lane_pending[a] = 0;
      lane_started[a] = 1'b0;
      lane_playing[a] = 1'b0;
      queue_head[a] = 0;
      queue_count[a] = 0;
      process_slot[a] = -1;
      late_start[a] = -1;
    end
    for (int i = 0; i < LINE_DEPTH; i++) begin
      expect_valid[i] = 8'd0;
    end
    close_due = 8'd0;
    busy_model = 8'd0;
    busy_settled = 8'd0;
    for (int a = 0; a < 8; a++) begin
      busy_change[a] = now;
    end
  endfunction

  function automatic int queue_slot(int a, int position);
    return (queue_head[a] + position) % QUEUE_DEPTH;
  endfunction

  function automatic void ready_rise(int a, int now);
    int slot;
    slot = process_slot[a];
    if (slot < 0 || entry_beats[a][slot] < 1024) begin
      return;
    end
    entry_done[a][slot] = now;
    symbol_cycles_last[a] = now - entry_first[a][slot];
    if (trace) begin
      $display("antenna %0d ready at edge %0d, %0d cycles after its first beat", a, now, now - entry_first[a][slot]);
    end
    if (measure_figures && now - entry_first[a][slot] > symbol_cycles_max) begin
      symbol_cycles_max = now - entry_first[a][slot];
    end
    if (late_start[a] >= 0 && now - late_start[a] < JUDGE_WINDOW) begin
      fail($sformatf("lane %0d: completion %0d cycles after a start, too close to judge", a, now - late_start[a]));
    end
    process_slot[a] = -1;
    late_start[a] = -1;
  endfunction

  function automatic void accept_beat(int a, bit first, int now);
    int slot;
    slot = process_slot[a];
    if (first) begin
      if (slot >= 0 && entry_beats[a][slot] == 1024) begin
        fail($sformatf("antenna %0d: a first beat was taken while its slice was busy", a));
      end
      if (slot >= 0 && entry_beats[a][slot] < 1024) begin
        expected_framing[a]++;
        if (queue_count[a] > 0 && queue_slot(a, queue_count[a] - 1) == slot) begin
          queue_count[a]--;
        end
      end
      if (queue_count[a] == QUEUE_DEPTH) begin
        fail("bench queue overflow");
        return;
      end
      slot = queue_slot(a, queue_count[a]);
      queue_count[a]++;
      entry_symbol[a][slot] = sender_symbol[a];
      entry_first[a][slot] = now;
      entry_beats[a][slot] = 1;
      entry_done[a][slot] = -1;
      process_slot[a] = slot;
      late_start[a] = -1;
    end else if (slot >= 0 && entry_beats[a][slot] < 1024) begin
      entry_beats[a][slot]++;
      if (entry_beats[a][slot] == 1024) begin
        close_due[a] = 1'b1;
      end
    end else if (slot >= 0) begin
      fail($sformatf("antenna %0d: a beat was taken after the symbol's last", a));
    end
  endfunction

  function automatic void lane_start(int a, int now);
    int slot;
    lane_starts[a]++;
    if (trace) begin
      $display("lane %0d start at edge %0d, %0d symbols held, head done at %0d", a, now, queue_count[a],
               queue_count[a] > 0 ? entry_done[a][queue_head[a]] : -2);
    end
    lane_play_prefix[a] = lane_prefix[a];
    lane_length[a] = lane_prefix[a] + SYMBOL_SAMPLES;
    lane_index[a] = 0;
    slot = queue_count[a] > 0 ? queue_head[a] : -1;
    if (slot >= 0 && entry_done[a][slot] >= 0) begin
      lane_symbol[a] = entry_symbol[a][slot];
      lane_playing[a] = 1'b1;
      lane_started[a] = 1'b1;
      symbols_played++;
      if (trace) begin
        $display("lane %0d plays symbol %0d, %0d played", a, lane_symbol[a], symbols_played);
      end
      if (measure_figures && now + STROBE_TO_SAMPLE_CYCLES - entry_first[a][slot] > latency_max) begin
        latency_max = now + STROBE_TO_SAMPLE_CYCLES - entry_first[a][slot];
      end
      queue_head[a] = (queue_head[a] + 1) % QUEUE_DEPTH;
      queue_count[a]--;
      return;
    end
    if (slot >= 0) begin
      if (now - entry_first[a][slot] < JUDGE_WINDOW) begin
        fail($sformatf("lane %0d: first beat %0d cycles before a start, too close to judge", a, now - entry_first[a][slot]));
      end
      late_start[a] = now;
      queue_head[a] = (queue_head[a] + 1) % QUEUE_DEPTH;
      queue_count[a]--;
    end
    if (lane_started[a]) begin
      lane_symbol[a] = -1;
      lane_playing[a] = 1'b1;
      expected_underruns[a]++;
      if (!allow_underrun) begin
        fail($sformatf("lane %0d: underrun at edge %0d", a, now));
      end
    end else begin
      lane_playing[a] = 1'b0;
    end
  endfunction

  function automatic void check_lanes(int now);
    int line;
    line = now % LINE_DEPTH;
    if (now >= compare_from) begin
      for (int a = 0; a < 8; a++) begin
        if (uc_valid[a] !== expect_valid[line][a]) begin
          mismatches++;
          fail($sformatf("lane %0d: uc_valid %b at edge %0d, expected %b (symbol %0d, sample %0d)",
                         a, uc_valid[a], now, expect_valid[line][a], expect_symbol[line][a], expect_position[line][a]));
        end else if (expect_valid[line][a] && uc_data[32*a +: 32] !== expect_data[line][a]) begin
          mismatches++;
          fail($sformatf("lane %0d: sample %0d of symbol %0d is %h at edge %0d, expected %h",
                         a, expect_position[line][a], expect_symbol[line][a], uc_data[32*a +: 32], now,
                         expect_data[line][a]));
        end
      end
    end
    expect_valid[line] = 8'd0;
  endfunction

  function automatic void timer_and_lanes(int now);
    bit tick;
    int number;
    int line;

    tick = 1'b0;
    if (sym_strobe) begin
      tick_accumulator = 0;
      tick = 1'b1;
      if (timer_synced) begin
        number = timer_number;
        timer_number = number == 13 ? 0 : number + 1;
        for (int a = 0; a < 8; a++) begin
          lane_pending[a] = 1;
          lane_strobe[a] = now;
          lane_delay[a] = int'(reg_start_delay[a]);
          lane_prefix[a] = number == 0 ? int'(reg_prefix_long) : int'(reg_prefix_normal);
        end
      end
    end else begin
      tick_accumulator += TICK_STEP;
      if (tick_accumulator >= TICK_MODULUS) begin
        tick_accumulator -= TICK_MODULUS;
        tick = 1'b1;
      end
    end

    if (!tick) begin
      return;
    end
    line = (now + STROBE_TO_SAMPLE_CYCLES) % LINE_DEPTH;
    for (int a = 0; a < 8; a++) begin
      if (lane_pending[a] != 0 && now - lane_strobe[a] >= lane_delay[a]) begin
        lane_pending[a] = 0;
        lane_start(a, now);
      end else if (lane_playing[a]) begin
        lane_index[a]++;
        if (lane_index[a] >= lane_length[a]) begin
          lane_playing[a] = 1'b0;
        end
      end
      if (lane_playing[a]) begin
        expect_valid[line][a] = 1'b1;
        expect_data[line][a] = playout_sample(lane_symbol[a], lane_index[a], lane_play_prefix[a]);
        expect_symbol[line][a] = lane_symbol[a];
        expect_position[line][a] = lane_index[a];
      end
    end
  endfunction

  function automatic bit lanes_idle();
    for (int a = 0; a < 8; a++) begin
      if (lane_playing[a] || lane_pending[a] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // fabric link history
  logic [511:0] fabric_data_history [FABRIC_STAGES];
  logic fabric_valid_history [FABRIC_STAGES];
  logic fabric_credit_history [FABRIC_STAGES];
  int fabric_flits;
  int fabric_credits;

  function automatic void check_fabric(int now);
    if (now > FABRIC_STAGES + 1) begin
      if (fab_out_valid !== fabric_valid_history[FABRIC_STAGES - 1]) begin
        fail($sformatf("fab_out_valid %b at edge %0d, expected %b", fab_out_valid, now, fabric_valid_history[FABRIC_STAGES - 1]));
      end else if (fab_out_valid && fab_out_data !== fabric_data_history[FABRIC_STAGES - 1]) begin
        fail($sformatf("fabric flit at edge %0d is not the one sent three cycles before", now));
      end
      if (fab_in_credit !== fabric_credit_history[FABRIC_STAGES - 1]) begin
        fail($sformatf("fab_in_credit %b at edge %0d, expected %b", fab_in_credit, now, fabric_credit_history[FABRIC_STAGES - 1]));
      end
      fabric_flits += fab_out_valid ? 1 : 0;
      fabric_credits += fab_in_credit ? 1 : 0;
    end
    for (int stage = FABRIC_STAGES - 1; stage > 0; stage--) begin
      fabric_data_history[stage] = fabric_data_history[stage - 1];
      fabric_valid_history[stage] = fabric_valid_history[stage - 1];
      fabric_credit_history[stage] = fabric_credit_history[stage - 1];
    end
    fabric_data_history[0] = fab_in_data;
    fabric_valid_history[0] = fab_in_valid;
    fabric_credit_history[0] = fab_out_credit;
  endfunction

  // pin monitor and reference model, one step per clk edge
  always @(posedge clk) begin : monitor
    int now;
    now = cycle;
    check_fabric(now);

    if (!rst_n) begin
      if (reset_low_edges == 0) begin
        core_reset_time = $realtime;
        model_reset(now);
      end
      reset_low_edges++;
      reset_high_edges = 0;
      if (armed && reset_low_edges > RESET_ENTRY_CYCLES && pc_ready !== 8'd0) begin
        fail($sformatf("pc_ready %b at edge %0d, the core reset's edge %0d", pc_ready, now, reset_low_edges));
      end
      check_lanes(now);
    end else begin
      if (reset_low_edges > 0) begin
        armed = 1'b1;
        core_release_time = $realtime;
      end
      reset_low_edges = 0;
      reset_high_edges++;
      if (armed) begin
        if (reset_high_edges <= READY_RELEASE_CYCLES && pc_ready !== 8'd0) begin
          fail($sformatf("pc_ready %b at edge %0d, just after the core reset", pc_ready, now));
        end
        for (int a = 0; a < 8; a++) begin
          if (close_due[a] && pc_ready[a]) begin
            fail($sformatf("pc_ready[%0d] still high the cycle after the last beat (edge %0d)", a, now));
          end
          if (pc_ready[a] && !last_ready[a]) begin
            ready_rise(a, now);
          end
        end
        close_due = 8'd0;
        if (pc_valid && pc_ready[pc_antenna]) begin
          accept_beat(int'(pc_antenna), pc_first, now);
        end
        check_lanes(now);
        timer_and_lanes(now);
      end
    end
    last_ready = pc_ready;
    for (int a = 0; a < 8; a++) begin
      if (busy_model[a] != (process_slot[a] >= 0)) begin
        busy_model[a] = process_slot[a] >= 0;
        busy_change[a] = now;
      end
      busy_settled[a] = now - busy_change[a] > BUSY_SETTLE_CYCLES;
    end
    if (!rst_n) begin
      last_reset_time = $realtime;
    end

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      end_run();
    end
    if (error_count > error_limit) begin
      end_run();
    end
  end

  // APB rules: pready only in an access phase, never during either reset
  int apb_reset_edges = 0;
  int apb_since_reset = 100;

  always @(posedge pclk) begin : apb_monitor
    if (!presetn) begin
      apb_reset_edges++;
      apb_since_reset = 0;
      last_reset_time = $realtime;
    end else begin
      apb_reset_edges = 0;
      apb_since_reset++;
    end
    if (armed && apb_pready === 1'b1) begin
      // the master drops its access at presetn, two edges before the bridge sees it
      if (!(apb_psel && apb_penable) && apb_since_reset > 3) begin
        fail("apb_pready outside an access phase");
      end
      if (apb_reset_edges > 2) begin
        fail("apb_pready during presetn");
      end
      if (!rst_n && $realtime - core_reset_time > CORE_RESET_PREADY_NS) begin
        fail("APB access completed during the core reset");
      end
    end
  end

  task automatic end_run();
    $display("%s: %0d symbols played, %0d mismatching samples, %0d fabric flits, %0d credits",
             test_name, symbols_played, mismatches, fabric_flits, fabric_credits);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // drivers change inputs at the drive events and read registered outputs there
  task automatic wait_until(input int target);
    if ($realtime != clk_drive_time) begin
      @(clk_drive);
    end
    while (cycle < target - 1) begin
      @(clk_drive);
    end
  endtask

  task automatic wait_cycles(input int count);
    wait_until(cycle + 1 + count);
  endtask

  task automatic strobe_at(input int target);
    wait_until(target);
    sym_strobe = 1'b1;
    @(clk_drive);
    sym_strobe = 1'b0;
  endtask

  // one burst; gap_percent inserts idle cycles with junk on the bus
  task automatic send_burst(input int antenna, input int symbol, input int earliest, input int gap_percent = 0,
                            input int beats = 1024, input bit with_first = 1'b1, input int first_beat = 0);
    int line;
    wait_until(earliest);
    line = symbol_beat_line[symbol];
    sender_symbol[antenna] = symbol;
    for (int beat = first_beat; beat < first_beat + beats; beat++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        pc_valid = 1'b0;
        pc_first = 1'($urandom);
        pc_antenna = 3'($urandom);
        pc_data = {$urandom, $urandom};
        @(clk_drive);
      end
      pc_valid = 1'b1;
      pc_first = with_first && beat == first_beat;
      pc_antenna = 3'(antenna);
      pc_data = beat_memory[line + beat];
      while (pc_ready[antenna] !== 1'b1) begin
        @(clk_drive);
      end
      @(clk_drive);
    end
    pc_valid = 1'b0;
    pc_first = 1'b0;
  endtask

  task automatic wait_ready(input logic [7:0] antennas);
    wait_until(0);
    while ((pc_ready & antennas) !== antennas) begin
      @(clk_drive);
    end
  endtask

  task automatic wait_lanes_idle();
    wait_until(0);
    while (!lanes_idle()) begin
      @(clk_drive);
    end
    wait_cycles(STROBE_TO_SAMPLE_CYCLES + 8);
  endtask

  task automatic core_reset(input int cycles);
    wait_until(0);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // APB master, driving at the pclk drive events
  task automatic apb_align();
    if ($realtime != pclk_drive_time) begin
      @(pclk_drive);
    end
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waited;
    realtime setup_time;
    apb_align();
    setup_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(pclk_drive);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      @(pclk_drive);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB %s of %h never completes", write ? "write" : "read", address));
    end
    if (waited >= APB_ACCESS_CYCLES && last_reset_time < setup_time) begin
      fail($sformatf("APB access to %h took %0d pclk cycles", address, waited + 1));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (trace) begin
      $display("apb %s %h %h at %0.1f ns", write ? "write" : "read ", address, write ? data : read_data, $realtime);
    end
    @(pclk_drive);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
    if (write && !error) begin
      shadow_write(address, data);
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    bit expected_error;
    logic [31:0] mask;
    void'(read_value(address, expected_error, mask));
    apb_transfer(1'b1, address, data, ignored, error);
    if (error !== expected_error) begin
      fail($sformatf("APB write of %h: pslverr %b, expected %b", address, error, expected_error));
    end
  endtask

  task automatic apb_check(input logic [11:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    bit error;
    bit expected_error;
    apb_transfer(1'b0, address, 32'd0, value, error);
    expected = read_value(address, expected_error, mask);
    if (error !== expected_error || (value & mask) !== (expected & mask)) begin
      fail($sformatf("APB read of %h gives %h (pslverr %b), expected %h (pslverr %b)",
                     address, value, error, expected, expected_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    apb_transfer(1'b0, address, 32'd0, value, error);
  endtask

  // bring-up and configuration
  task automatic bring_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(CORE_RESET_CYCLES + 2);
    repeat (APB_RESET_CYCLES + 1) begin
      @(pclk_drive);
    end
    presetn = 1'b1;
    wait_until(0);
    rst_n = 1'b1;
    wait_cycles(16);
  endtask

  task automatic load_twiddles();
    for (int k = 0; k < 256; k++) begin
      apb_write(ADDRESS_TWIDDLE + 12'(4 * k), twiddle_memory[k]);
    end
  endtask

  task automatic configure_case(input int index);
    apb_write(ADDRESS_CLIP_LEVEL, case_word(index, 2));
    apb_write(ADDRESS_BAND_START, case_word(index, 3));
    apb_write(ADDRESS_BAND_WIDTH, case_word(index, 4));
    apb_write(ADDRESS_OUT_SHIFT, case_word(index, 5));
    apb_write(ADDRESS_PREFIX_NORMAL, case_word(index, 6));
    apb_write(ADDRESS_PREFIX_LONG, case_word(index, 7));
  endtask

  task automatic set_delays(input int first, input int step);
    for (int a = 0; a < 8; a++) begin
      apb_write(ADDRESS_START_DELAY + 12'(4 * a), first + step * a);
    end
  endtask

  task automatic check_counters();
    for (int a = 0; a < 8; a++) begin
      apb_check(ADDRESS_UNDERRUNS + 12'(4 * a));
      apb_check(ADDRESS_FRAMING_ERRORS + 12'(4 * a));
    end
    apb_check(ADDRESS_STATUS);
  endtask

  task automatic check_settings();
    apb_check(ADDRESS_CLIP_LEVEL);
    apb_check(ADDRESS_BAND_START);
    apb_check(ADDRESS_BAND_WIDTH);
    apb_check(ADDRESS_OUT_SHIFT);
    apb_check(ADDRESS_PREFIX_NORMAL);
    apb_check(ADDRESS_PREFIX_LONG);
    for (int a = 0; a < 8; a++) begin
      apb_check(ADDRESS_START_DELAY + 12'(4 * a));
    end
  endtask

  // standard start: vectors, reset, twiddles, settings, delays and the symbol number
  task automatic start_case(input string name, output int index);
    load_case(name, index);
    bring_up();
    load_twiddles();
    configure_case(index);
    set_delays(FIRST_LANE_DELAY, 1024);
    apb_write(ADDRESS_SYMBOL_NUMBER, case_word(index, 8));
    check_settings();
  endtask

  function automatic int slot_length(int number, int slot);
    if (number == 0) begin
      return LONG_SLOT_CYCLES;
    end
    return slot == 2 ? SLOT_CYCLES + 1 : SLOT_CYCLES;
  endfunction

  // workload: every antenna, all symbols of the case, nominal schedule
  task automatic test_workload();
    int index;
    int symbols;
    int first_strobe;
    int strobes [16];
    int number;

    start_case("workload", index);
    if (error_count > 0) begin
      return;
    end
    symbols = case_symbols(index);
    allow_underrun = 1'b0;
    measure_figures = 1'b1;
    watchdog_cycles = cycle + TLEAD_CYCLES + (symbols + 1) * LONG_SLOT_CYCLES + 20000;

    first_strobe = cycle + 100 + TLEAD_CYCLES;
    strobes[0] = first_strobe;
    number = int'(case_word(index, 8));
    for (int s = 1; s < symbols; s++) begin
      strobes[s] = strobes[s - 1] + slot_length(number, s - 1);
      number = number == 13 ? 0 : number + 1;
    end

    fork
      begin
        for (int s = 0; s < symbols; s++) begin
          strobe_at(strobes[s]);
        end
      end
      begin
        for (int s = 0; s < symbols; s++) begin
          for (int a = 0; a < case_antennas(index); a++) begin
            send_burst(a, define_symbol(index, s, a), strobes[s] - TLEAD_CYCLES + 1024 * a);
          end
        end
      end
    join
    wait_lanes_idle();
    check_counters();

    for (int a = 0; a < case_antennas(index); a++) begin
      if (lane_starts[a] != symbols) begin
        fail($sformatf("lane %0d started %0d times, expected %0d", a, lane_starts[a], symbols));
      end
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
  endtask

  // random gaps, random antenna order, random start delays, a restart of every burst and an underrun of every lane
  task automatic test_random_gaps();
    int index;
    int light;
    int order [8];
    int swap;
    int other;

    // the bursts that complete come from clip_light, which runs on the workload's settings
    start_case("workload", index);
    load_case("clip_light", light);
    for (int word = 2; word < 8; word++) begin
      if (case_word(light, word) != case_word(index, word)) begin
        fail("clip_light and workload must share their settings");
      end
    end
    if (error_count > 0) begin
      return;
    end
    for (int a = 0; a < 8; a++) begin
      apb_write(ADDRESS_START_DELAY + 12'(4 * a), $urandom_range(4000));
      order[a] = a;
    end
    for (int a = 7; a > 0; a--) begin
      other = $urandom_range(a);
      swap = order[a];
      order[a] = order[other];
      order[other] = swap;
    end
    watchdog_cycles = cycle + 150000;

    // each burst is restarted by a first beat in the place of its last
    for (int a = 0; a < 8; a++) begin
      send_burst(order[a], define_symbol(index, (a + 1) % case_symbols(index), order[a]), cycle + $urandom_range(40), 0, 1023);
      send_burst(order[a], define_symbol(light, 0, order[a]), cycle + $urandom_range(40), 30);
    end
    wait_ready(8'hff);
    wait_cycles(100);
    strobe_at(cycle + 1);
    wait_lanes_idle();
    check_counters();

    // every lane has played, so the next strobe underruns all eight, and the counters are read after the last start
    strobe_at(cycle + 1);
    wait_cycles(4100);
    for (int a = 0; a < 8; a++) begin
      if (expected_underruns[a] != 1) begin
        fail($sformatf("lane %0d: the second strobe gave %0d underruns in the model, expected 1", a, expected_underruns[a]));
      end
    end
    check_counters();
  endtask

  // table words rewritten while a core reset meets the access, in each clk cycle around its acknowledge and at
  // eight phases of pclk over one period, for the symbols that follow to check
  task automatic twiddle_writes_across_reset();
    int word;
    word = 0;
    for (int phase = 0; phase < 8; phase++) begin
      for (int offset = 24; offset < 40; offset++) begin
        apb_write(ADDRESS_TWIDDLE + 12'(4 * word), ~twiddle_memory[word]);
        apb_align();
        fork
          apb_write(ADDRESS_TWIDDLE + 12'(4 * word), twiddle_memory[word]);
          begin
            wait_cycles(offset);
            rst_n = 1'b0;
            wait_cycles(CORE_RESET_CYCLES);
            rst_n = 1'b1;
          end
        join
        word++;
      end
      pclk_shift = 1.25;
    end
  endtask

  // core reset alone in mid-burst and mid-playout
  task automatic test_core_reset();
    int index;
    int first;
    int symbol_b;
    logic [31:0] value;
    realtime release_time;

    start_case("workload", index);
    if (error_count > 0) begin
      return;
    end
    watchdog_cycles = cycle + 200000;
    twiddle_writes_across_reset();

    // the resets cleared the registers
    configure_case(index);
    set_delays(FIRST_LANE_DELAY, 1024);
    apb_write(ADDRESS_SYMBOL_NUMBER, case_word(index, 8));
    symbol_b = define_symbol(index, 1, 0);

    // every antenna after the sweep
    // the next burst waits for lane 7's start, so every lane has played part of its symbol at the reset
    first = cycle + 10;
    fork
      strobe_at(first + TLEAD_CYCLES);
      for (int a = 0; a < 8; a++) begin
        send_burst(a, define_symbol(index, 0, a), first + 1024 * a);
      end
    join
    send_burst(0, symbol_b, first + SLOT_CYCLES + 7 * 1024, 0, 500);
    if (symbols_played != 8) begin
      fail($sformatf("%0d lanes played after the twiddle sweep, expected 8", symbols_played));
    end
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;

    // first cycle after the reset: a read, and the rest of the burst without its first beat
    fork
      apb_check(ADDRESS_CLIP_LEVEL);
      send_burst(0, symbol_b, cycle + 1, 0, 524, 1'b0, 500);
    join
    check_settings();

    // a read that starts inside a long reset must wait for the core
    wait_cycles(20);
    rst_n = 1'b0;
    release_time = 1.0e12;
    fork
      begin
        wait_cycles(300);
        rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        wait_cycles(50);
        apb_transfer(1'b1, ADDRESS_CLIP_LEVEL, 32'h1357, value, error_flag);
        apb_read(ADDRESS_CLIP_LEVEL, value);
        if ($realtime < release_time || value !== 32'h1357) begin
          fail($sformatf("APB write and read during the core reset give %h", value));
        end
      end
    join

    configure_case(index);
    set_delays(FIRST_LANE_DELAY, 1024);
    apb_write(ADDRESS_SYMBOL_NUMBER, 32'd3);
    wait_ready(8'h01);
    first = cycle + 1;
    fork
      strobe_at(first + TLEAD_CYCLES);
      send_burst(0, define_symbol(index, 2, 0), first);
    join
    wait_lanes_idle();
    check_counters();
  endtask

  // presetn alone at each step of an access, with traffic running
  task automatic test_apb_reset();
    int index;
    int first;
    logic [31:0] value;
    logic [31:0] expected;

    load_case("workload", index);
    bring_up();
    watchdog_cycles = cycle + 120000;

    // reset values and the register map
    check_settings();
    check_counters();
    apb_check(ADDRESS_TWIDDLE + 12'h3fc);
    apb_check(12'h080);
    apb_check(12'h3fc);
    apb_check(12'h800);
    apb_check(12'hbfc);
    apb_check(12'hc00);
    apb_check(12'hffc);
    apb_write(12'h0f0, 32'h1234_5678);
    apb_write(12'hc00, 32'h1234_5678);
    apb_write(ADDRESS_STATUS, 32'hffff_ffff);
    apb_check(ADDRESS_STATUS);
    apb_check(ADDRESS_SYMBOL_NUMBER);
    apb_write(ADDRESS_BAND_WIDTH, 32'hffff_ffff);
    apb_check(ADDRESS_BAND_WIDTH);
    apb_write(ADDRESS_CLIP_LEVEL, 32'h5555_aaaa);
    apb_write(ADDRESS_BAND_START, 32'hffff_ffff);
    apb_write(ADDRESS_OUT_SHIFT, 32'hffff_ffff);
    apb_write(ADDRESS_PREFIX_NORMAL, 32'hffff_ffff);
    apb_write(ADDRESS_PREFIX_LONG, 32'hffff_ffff);
    set_delays(16'h8001, 16'h1111);
    check_settings();
    for (int a = 0; a < 8; a++) begin
      apb_write(ADDRESS_UNDERRUNS + 12'(4 * a), $urandom);
      apb_write(ADDRESS_FRAMING_ERRORS + 12'(4 * a), $urandom);
    end
    check_counters();

    load_twiddles();
    configure_case(index);
    set_delays(FIRST_LANE_DELAY, 1024);
    apb_write(ADDRESS_SYMBOL_NUMBER, case_word(index, 8));

    first = cycle + 10;
    fork
      strobe_at(first + TLEAD_CYCLES);
      send_burst(0, define_symbol(index, 0, 0), first);
      begin
        // resets during the processing and again during the playout
        for (int round = 0; round < 12; round++) begin
          wait_cycles(round == 6 ? 26000 : 1500);
          apb_align();
          expected = 32'h100 + round;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = round[0];
          apb_paddr = ADDRESS_START_DELAY + 12'd28;
          apb_pwdata = expected;
          repeat (round % 6) begin
            @(pclk_drive);
            apb_penable = 1'b1;
          end
          #1.3;
          presetn = 1'b0;
          @(pclk_drive);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          repeat (APB_RESET_CYCLES - 1) begin
            @(pclk_drive);
          end
          presetn = 1'b1;
          @(pclk_drive);

          // the interrupted write is lost or performed, and nothing else
          apb_read(ADDRESS_START_DELAY + 12'd28, value);
          if (value !== {16'd0, reg_start_delay[7]} && !(round[0] && value === expected)) begin
            fail($sformatf("START_DELAY[7] reads %h after presetn in round %0d", value, round));
          end
          reg_start_delay[7] = value[15:0];
          apb_check(ADDRESS_CLIP_LEVEL);
          apb_write(ADDRESS_START_DELAY + 12'd24, 32'h7000 + round);
          apb_check(ADDRESS_START_DELAY + 12'd24);
        end
      end
    join
    wait_lanes_idle();
    check_settings();
    check_counters();
  endtask

  // both resets together, from a random state and at each cycle of an access
  task automatic test_both_resets();
    int index;
    int first;
    int access_cycles;
    int started;
    logic [31:0] value;

    load_case("workload", index);
    bring_up();
    watchdog_cycles = cycle + 160000;

    // length of one access in clk cycles
    wait_until(0);
    started = cycle;
    apb_write(ADDRESS_CLIP_LEVEL, 32'h1111);
    access_cycles = cycle - started;

    for (int offset = 0; offset <= access_cycles + 2; offset++) begin
      apb_align();
      fork
        begin
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = 1'b1;
          apb_paddr = ADDRESS_CLIP_LEVEL;
          apb_pwdata = 32'h2000 + offset;
          @(pclk_drive);
          apb_penable = 1'b1;
          while (presetn && apb_pready !== 1'b1) begin
            @(pclk_drive);
          end
          if (presetn) begin
            @(pclk_drive);
          end
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
        begin
          wait_cycles(offset);
          rst_n = 1'b0;
          presetn = 1'b0;
        end
      join
      fork
        begin
          wait_cycles(CORE_RESET_CYCLES);
          rst_n = 1'b1;
        end
        begin
          repeat (APB_RESET_CYCLES) begin
            @(posedge pclk);
          end
          @(pclk_drive);
          presetn = 1'b1;
        end
      join

      // the interrupted write is lost or performed once the core is out of reset
      apb_read(ADDRESS_CLIP_LEVEL, value);
      if (value !== 32'hffff && value !== 32'h2000 + offset) begin
        fail($sformatf("CLIP_LEVEL reads %h after both resets at offset %0d", value, offset));
      end
      reg_clip_level = value[15:0];
      apb_check(ADDRESS_BAND_WIDTH);
      apb_write(ADDRESS_BAND_START, offset);
      apb_check(ADDRESS_BAND_START);
    end

    load_twiddles();
    configure_case(index);
    set_delays(FIRST_LANE_DELAY, 1024);
    apb_write(ADDRESS_SYMBOL_NUMBER, case_word(index, 8));
    first = cycle + 10;
    fork
      strobe_at(first + TLEAD_CYCLES);
      send_burst(0, define_symbol(index, 2, 0), first);
    join
    wait_lanes_idle();
    check_counters();
  endtask

  // fabric flits and credits across core resets
  task automatic test_fabric_reset();
    bring_up();
    watchdog_cycles = cycle + 12000;
    wait_until(0);
    fork
      begin
        for (int step = 0; step < 3000; step++) begin
          fab_in_valid = $urandom_range(99) < 60;
          fab_out_credit = $urandom_range(99) < 50;
          for (int word = 0; word < 16; word++) begin
            fab_in_data[32*word +: 32] = $urandom;
          end
          @(clk_drive);
        end
        fab_in_valid = 1'b0;
        fab_out_credit = 1'b0;
      end
      begin
        wait_cycles(700);
        rst_n = 1'b0;
        wait_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
        wait_cycles(900);
        rst_n = 1'b0;
        wait_cycles(200);
        rst_n = 1'b1;

        // the last resets reach the logic from the pins, past the synchronizers
        wait_cycles(300);
        scan_mode = 1'b1;
        presetn = 1'b0;
        rst_n = 1'b0;
        wait_cycles(60);
        presetn = 1'b1;
        rst_n = 1'b1;
        wait_cycles(20);
        scan_mode = 1'b0;
      end
    join
    wait_cycles(8);
    if (fabric_flits < 1000 || fabric_credits < 1000) begin
      fail($sformatf("only %0d flits and %0d credits crossed", fabric_flits, fabric_credits));
    end
  endtask

  // a first beat in the middle of a load
  task automatic test_framing();
    int index;
    int first;

    start_case("workload", index);
    if (error_count > 0) begin
      return;
    end
    watchdog_cycles = cycle + 100000;
    send_burst(1, define_symbol(index, 0, 1), cycle + 1, 0, 600);

    // a first beat in the place of beat 1,024 restarts the count and keeps pc_ready high
    send_burst(2, define_symbol(index, 0, 2), cycle + 1, 0, 1023);
    first = cycle + 1;
    fork
      strobe_at(first + TLEAD_CYCLES - 1024);
      begin
        send_burst(1, define_symbol(index, 1, 1), first);
        send_burst(2, define_symbol(index, 1, 2), first + 1024);
      end
    join
    wait_lanes_idle();
    check_counters();
    apb_write(ADDRESS_FRAMING_ERRORS + 12'd4, 32'd0);
    check_counters();
  endtask

  // one antenna's burst late past its deadline
  task automatic test_late_burst();
    int index;
    int strobes [3];

    start_case("workload", index);
    if (error_count > 0) begin
      return;
    end
    watchdog_cycles = cycle + 3 * SLOT_CYCLES + TLEAD_CYCLES + 20000;
    strobes[0] = cycle + 100 + TLEAD_CYCLES;
    strobes[1] = strobes[0] + SLOT_CYCLES;
    strobes[2] = strobes[1] + SLOT_CYCLES;
    fork
      begin
        for (int s = 0; s < 3; s++) begin
          strobe_at(strobes[s]);
        end
      end
      begin
        for (int s = 0; s < 3; s++) begin
          send_burst(0, define_symbol(index, s, 0), strobes[s] - TLEAD_CYCLES);
          // the late burst completes 400 cycles after lane 1's start, by the symbol time just measured
          send_burst(1, define_symbol(index, s, 1),
                     strobes[s] - TLEAD_CYCLES + 1024 + (s == 1 ? TLEAD_CYCLES - symbol_cycles_last[1] + 400 : 0));
        end
      end
    join
    wait_lanes_idle();
    if (expected_underruns[1] != 1 || expected_underruns[0] != 0) begin
      fail("the late burst did not give exactly one underrun on lane 1");
    end
    check_counters();
  endtask

  // cases on lanes 0 up, one symbol a lane, settings written between bursts; a single case fills every lane
  task automatic run_cases(input string names [$]);
    int index [8];
    int lanes;
    int source;

    foreach (names[i]) begin
      load_case(names[i], index[i]);
    end
    if (error_count > 0) begin
      return;
    end
    lanes = names.size() == 1 ? case_antennas(index[0]) : names.size();
    bring_up();
    load_twiddles();
    set_delays(FIRST_LANE_DELAY, 1024);
    watchdog_cycles = cycle + 60000 + 2500 * lanes + 2 * LONG_SLOT_CYCLES;
    for (int lane = 0; lane < lanes; lane++) begin
      source = names.size() == 1 ? 0 : lane;
      if (case_word(index[source], 6) != case_word(index[0], 6) || case_word(index[source], 7) != case_word(index[0], 7)) begin
        fail("cases of one run must share their prefix lengths");
      end
      if (lane == 0 || source != 0) begin
        configure_case(index[source]);
        wait_cycles(20);
      end
      send_burst(lane, define_symbol(index[source], 0, lane % case_antennas(index[source])), cycle + 1);
    end
    apb_write(ADDRESS_SYMBOL_NUMBER, case_word(index[0], 8));
    check_settings();
    wait_ready(8'((1 << lanes) - 1));
    wait_cycles(60);
    strobe_at(cycle + 1);
    wait_lanes_idle();
    check_counters();
    if (symbols_played != lanes) begin
      fail($sformatf("%0d symbols played, expected %0d", symbols_played, lanes));
    end
  endtask

  // strobes early, twice in one slot, and missing
  task automatic test_strobes();
    int index;
    int next [2];
    int strobe_cycle;
    bit sending;

    start_case("workload", index);
    if (error_count > 0) begin
      return;
    end
    watchdog_cycles = cycle + 260000;
    sending = 1'b1;
    next[0] = 0;
    next[1] = 0;
    fork
      begin
        // the precoder sends each antenna's next symbol as soon as its slice is ready
        while (sending) begin
          for (int a = 0; a < 2; a++) begin
            if (pc_ready[a] && sending) begin
              send_burst(a, define_symbol(index, next[a] % case_symbols(index), a), cycle + 1);
              next[a]++;
            end
          end
          @(clk_drive);
        end
      end
      begin
        strobe_cycle = cycle + TLEAD_CYCLES + 200;
        strobe_at(strobe_cycle);
        strobe_cycle += SLOT_CYCLES - 1700;
        strobe_at(strobe_cycle);
        strobe_cycle += SLOT_CYCLES;
        strobe_at(strobe_cycle);
        strobe_cycle += 300;
        strobe_at(strobe_cycle);
        strobe_cycle += 2 * SLOT_CYCLES + 900;
        strobe_at(strobe_cycle);
        wait_cycles(2000);
        sending = 1'b0;
      end
    join
    wait_lanes_idle();
    check_counters();
  endtask

  // strobes after a core reset start nothing until the symbol number is written
  task automatic test_symbol_number();
    int index;
    int strobe_cycle;

    start_case("workload", index);
    if (error_count > 0) begin
      return;
    end
    watchdog_cycles = cycle + 110000;
    strobe_at(cycle + 10);
    send_burst(2, define_symbol(index, 0, 2), cycle + 1, 0, 300);
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    configure_case(index);
    set_delays(FIRST_LANE_DELAY, 1024);
    send_burst(2, define_symbol(index, 1, 2), cycle + 1);

    // a complete symbol and a strobe, but no symbol number yet
    wait_ready(8'h04);
    strobe_cycle = cycle + 100;
    strobe_at(strobe_cycle);
    apb_check(ADDRESS_STATUS);
    wait_cycles(3000);
    if (lane_starts[2] != 0) begin
      fail("lane 2 started before the symbol number was written");
    end

    // 14 acts as 0, so the next strobe has the long prefix
    apb_write(ADDRESS_SYMBOL_NUMBER, 32'd14);
    apb_check(ADDRESS_STATUS);
    strobe_cycle = cycle + 100;
    strobe_at(strobe_cycle);
    wait_cycles(3000);
    if (lane_starts[2] != 1 || lane_play_prefix[2] != int'(reg_prefix_long) || lane_symbol[2] < 0) begin
      fail("the first strobe after the symbol number was written did not play the long prefix");
    end
    wait_lanes_idle();
    check_counters();
  endtask

  function automatic int pass_end_cycles(int pass);
    int cycles;
    cycles = INPUT_CYCLES + LOAD_CYCLES;
    for (int number = 1; number <= pass; number++) begin
      if (number == 7 || number == 19) begin
        cycles += CLIP_PASS_CYCLES;
      end else if (number == 18 || number == 30) begin
        cycles += SUBTRACT_PASS_CYCLES;
      end else begin
        cycles += PASS_CYCLES;
      end
    end
    return cycles;
  endfunction

  // core resets around the end of a pass
  task automatic test_pass_end_reset();
    int index;
    int antenna;
    int passes [$];
    int pass;
    int first_offset;
    int last_offset;
    int first_symbols [8];
    int next_symbols [8];
    int first;
    int resets;

    start_case("workload", index);
    if (error_count > 0) begin
      return;
    end
    if (!$value$plusargs("antenna=%d", antenna)) begin
      antenna = 6;
    end
    if ($value$plusargs("pass=%d", pass)) begin
      passes = '{pass};
    end else begin
      passes = '{1, 7, 30};
    end
    // offset 0 resets the slice in the cycle after the pass's last write
    if (!$value$plusargs("first_offset=%d", first_offset)) begin
      first_offset = -24;
    end
    if (!$value$plusargs("last_offset=%d", last_offset)) begin
      last_offset = 2;
    end
    if (antenna < 0 || antenna > 7 || passes[0] < 1 || passes[0] > 30 || first_offset > last_offset) begin
      fail($sformatf("no sweep over pass %0d of antenna %0d from offset %0d to %0d", passes[0], antenna,
                     first_offset, last_offset));
      return;
    end
    for (int a = 0; a < 8; a++) begin
      first_symbols[a] = define_symbol(index, 0, a);
      next_symbols[a] = define_symbol(index, 1, a);
    end
    resets = 0;

    // the swept antenna's burst goes last, so its slice's pass 1 ends after every burst is in
    foreach (passes[p]) begin
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        watchdog_cycles = cycle + 200000;
        wait_ready(8'hff);
        first = cycle + 1;
        for (int k = 1; k <= 8; k++) begin
          send_burst((antenna + k) % 8, first_symbols[(antenna + k) % 8], first);
        end
        wait_until(first + 7 * 1024 + pass_end_cycles(passes[p]) - RESET_TO_SLICE_CYCLES + offset);
        core_reset(CORE_RESET_CYCLES);
        resets++;

        // settings again, then a symbol on every antenna
        configure_case(index);
        set_delays(FIRST_LANE_DELAY, 1024);
        apb_write(ADDRESS_SYMBOL_NUMBER, case_word(index, 8));
        wait_ready(8'hff);
        first = cycle + 1;
        fork
          strobe_at(first + TLEAD_CYCLES);
          for (int a = 0; a < 8; a++) begin
            send_burst(a, next_symbols[a], first + 1024 * a);
          end
        join
        wait_lanes_idle();
      end
    end
    check_counters();
    if (symbols_played != 8 * resets) begin
      fail($sformatf("%0d symbols played after %0d resets, expected %0d", symbols_played, resets, 8 * resets));
    end
  endtask

  // twiddle sweep, then every antenna
  task automatic test_twiddle_reset();
    int index;

    start_case("twiddle_points", index);
    if (error_count > 0) begin
      return;
    end
    watchdog_cycles = cycle + 400000;
    twiddle_writes_across_reset();

    configure_case(index);
    set_delays(FIRST_LANE_DELAY, 1024);
    apb_write(ADDRESS_SYMBOL_NUMBER, case_word(index, 8));
    for (int a = 0; a < 8; a++) begin
      send_burst(a, define_symbol(index, 0, a), cycle + 1);
    end
    wait_ready(8'hff);
    wait_cycles(60);
    strobe_at(cycle + 1);
    wait_lanes_idle();
    check_counters();
    if (symbols_played != 8) begin
      fail($sformatf("%0d symbols played, expected 8", symbols_played));
    end
  endtask

  // bench state starts known, also from a random initial state
  function automatic void bench_init();
    model_reset(0);
    armed = 1'b0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    last_ready = 8'd0;
    mismatches = 0;
    latency_max = 0;
    symbol_cycles_max = 0;
    measure_figures = 1'b0;
    fabric_flits = 0;
    fabric_credits = 0;
    core_reset_time = 0.0;
    core_release_time = 0.0;
    for (int a = 0; a < 8; a++) begin
      lane_starts[a] = 0;
      sender_symbol[a] = 0;
      symbol_cycles_last[a] = 0;
    end
  endfunction

  initial begin
    // a value written before the first delay of an initial block reads stale in Verilator once another
    // process changes it, so the bench state is set after one
    #0.1;
    bench_init();
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case (test_name)
      "workload": test_workload();
      "random_gaps": test_random_gaps();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "fabric_reset": test_fabric_reset();
      "framing": test_framing();
      "late_burst": test_late_burst();
      "twiddle_points": run_cases('{"twiddle_points"});
      "width": run_cases('{$sformatf("width_%0d", cfr_pkg::BUTTERFLY_WIDTH)});
      "clip_band": run_cases('{"clip_none", "clip_heavy", "clip_zero", "band_empty", "band_full", "band_dc", "shift_max",
                               "shift_min"});
      "strobes": test_strobes();
      "symbol_number": test_symbol_number();
      "pass_end_reset": test_pass_end_reset();
      "twiddle_reset": test_twiddle_reset();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    end_run();
  end

endmodule
