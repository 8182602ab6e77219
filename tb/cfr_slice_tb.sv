`timescale 1ns/1ps

module cfr_slice_tb;

  // tick at the slice pins to its out_valid at the pins, in clk edges
  localparam int TICK_TO_SAMPLE_CYCLES = 7;

  // the port registers delay in_ready and the status pulses by one edge each way
  localparam int RESET_ENTRY_CYCLES = 3;
  localparam int RESET_CYCLES = 8;
  localparam int PULSE_WINDOW = 12;

  localparam int SLOT_CYCLES = 35677;
  localparam int LONG_SLOT_CYCLES = 36198;
  localparam int SYMBOL_SAMPLES = 2048;
  localparam int QUEUE_DEPTH = 8;
  localparam int LINE_DEPTH = 64;
  localparam int JUDGE_WINDOW = 8;
  localparam int PREFIX_NORMAL = 144;
  localparam int PREFIX_LONG = 176;

  // fixed schedule from the last beat at the pins: pass 6 takes a signal buffer, in_ready rises after pass 30
  localparam int BUFFER_TAKE_CYCLES = 5187;
  localparam int COMPLETION_CYCLES = 31141;
  localparam int BUFFER_GUARD = 40;

  // in_ready rises at the completion edge, so the bench samples it high one edge later
  localparam int READY_DELAY = 1;
  localparam int ACCEPT_MARGIN = 16;

  `include "tb/cfr_tb_vectors.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [63:0] in_data = '0;
  logic in_ready;

  logic out_valid;
  logic [31:0] out_data;

  logic tmr_tick = 1'b0;
  logic tmr_start = 1'b0;
  logic [10:0] tmr_prefix = '0;

  logic [15:0] cfg_clip_level = 16'hffff;
  logic [10:0] cfg_band_start = '0;
  logic [11:0] cfg_band_width = 12'd2048;
  logic [5:0] cfg_out_shift = '0;
  logic cfg_twiddle_write = 1'b0;
  logic [7:0] cfg_twiddle_addr = '0;
  logic [31:0] cfg_twiddle_data = '0;

  logic sts_busy;
  logic sts_underrun;
  logic sts_framing_error;

  cfr_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .in_valid          (in_valid),
    .in_first          (in_first),
    .in_data           (in_data),
    .in_ready          (in_ready),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .tmr_tick          (tmr_tick),
    .tmr_start         (tmr_start),
    .tmr_prefix        (tmr_prefix),
    .cfg_clip_level    (cfg_clip_level),
    .cfg_band_start    (cfg_band_start),
    .cfg_band_width    (cfg_band_width),
    .cfg_out_shift     (cfg_out_shift),
    .cfg_twiddle_write (cfg_twiddle_write),
    .cfg_twiddle_addr  (cfg_twiddle_addr),
    .cfg_twiddle_data  (cfg_twiddle_data),
    .sts_busy          (sts_busy),
    .sts_underrun      (sts_underrun),
    .sts_framing_error (sts_framing_error)
  );

  // clock
  string run_name;
  string test_name;
  real clk_period = 1.0;
  int cycle = 0;
  realtime clk_drive_time = -1.0;

  // inputs change a quarter period after the rising edge, clear of the clock gates' enable latches
  event clk_drive;
  int watchdog_cycles = 400000;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_period = text.atoreal();
    end
    forever begin
      #(clk_period / 2.0);
      cycle++;
      clk = 1'b1;
      #(clk_period / 4.0);
      clk_drive_time = $realtime;
      -> clk_drive;
      #(clk_period / 4.0);
      clk = 1'b0;
    end
  end

  // model of the lane and of the symbols the slice holds
  bit lane_started;
  bit lane_playing;
  int lane_index;
  int lane_length;
  int lane_prefix;
  int lane_symbol;
  int lane_starts;

  int entry_symbol [QUEUE_DEPTH];
  int entry_first [QUEUE_DEPTH];
  int entry_beats [QUEUE_DEPTH];
  int entry_done [QUEUE_DEPTH];
  int entry_last [QUEUE_DEPTH];
  bit entry_free_early [QUEUE_DEPTH];
  bit entry_free_late [QUEUE_DEPTH];
  int queue_head;
  int queue_count;
  int process_slot;
  int late_start;
  int sender_symbol;

  // a start near a completion, whose outcome the slice chooses
  bit start_open;
  bit open_pulse;
  int open_offset;
  int open_played;
  int open_dropped;

  int expected_underruns;
  int expected_framing;
  int underrun_pulses;
  int framing_pulses;
  int underrun_due;
  int framing_due;
  bit allow_underrun;
  int compare_from;
  int mismatches;
  int symbols_played;
  int symbol_time;
  int symbol_time_max;

  logic expect_valid [LINE_DEPTH];
  logic [31:0] expect_data [LINE_DEPTH];
  int expect_symbol [LINE_DEPTH];
  int expect_position [LINE_DEPTH];
  bit expect_open [LINE_DEPTH];
  int expect_cut [LINE_DEPTH];
  int last_sample_edge;

  bit armed;
  int reset_low_edges;
  int ready_steady;
  int release_edges;
  logic last_ready;

  function automatic void model_reset(int now);
    lane_started = 1'b0;
    lane_playing = 1'b0;
    queue_head = 0;
    queue_count = 0;
    process_slot = -1;
    late_start = -1;
    start_open = 1'b0;
    underrun_due = 0;
    framing_due = 0;
    compare_from = now + RESET_ENTRY_CYCLES + TICK_TO_SAMPLE_CYCLES;
    for (int i = 0; i < LINE_DEPTH; i++) begin
      expect_valid[i] = 1'b0;
      expect_open[i] = 1'b0;
      expect_cut[i] = 0;
    end
    last_sample_edge = -1;
  endfunction

  function automatic int queue_slot(int position);
    return (queue_head + position) % QUEUE_DEPTH;
  endfunction

  function automatic void ready_rise(int now);
    int completion;
    if (process_slot < 0 || entry_beats[process_slot] < 1024) begin
      return;
    end
    entry_done[process_slot] = now;
    symbol_time = now - entry_first[process_slot];
    if (symbol_time > symbol_time_max) begin
      symbol_time_max = symbol_time;
    end

    // a symbol waits before pass 6 exactly when both signal buffers are held
    completion = now - entry_last[process_slot];
    if (entry_free_early[process_slot] && completion != COMPLETION_CYCLES) begin
      fail($sformatf("symbol %0d completed %0d cycles after its last beat with a signal buffer free, expected %0d",
                     entry_symbol[process_slot], completion, COMPLETION_CYCLES));
    end
    if (!entry_free_late[process_slot] && completion <= COMPLETION_CYCLES) begin
      fail($sformatf("symbol %0d completed %0d cycles after its last beat although both signal buffers were held",
                     entry_symbol[process_slot], completion));
    end
    if (late_start >= 0 && now - READY_DELAY - late_start <= JUDGE_WINDOW) begin
      fail($sformatf("completion %0d cycles after a start that dropped it, too close to judge",
                     now - READY_DELAY - late_start));
    end
    process_slot = -1;
    late_start = -1;
  endfunction

  function automatic void accept_beat(bit first, int now);
    int slot;
    slot = process_slot;
    if (slot >= 0 && entry_beats[slot] == 1024) begin
      return;
    end
    if (first) begin
      if (slot >= 0) begin
        expected_framing++;
        framing_due++;
        if (queue_count > 0 && queue_slot(queue_count - 1) == slot) begin
          queue_count--;
        end
      end
      if (queue_count == QUEUE_DEPTH) begin
        fail("bench queue overflow");
        return;
      end
      slot = queue_slot(queue_count);
      queue_count++;
      entry_symbol[slot] = sender_symbol;
      entry_first[slot] = now;
      entry_beats[slot] = 1;
      entry_done[slot] = -1;
      entry_free_early[slot] = 1'b0;
      entry_free_late[slot] = 1'b1;
      process_slot = slot;
      late_start = -1;
    end else if (slot >= 0) begin
      entry_beats[slot]++;
      if (entry_beats[slot] == 1024) begin
        entry_last[slot] = now;
      end
    end
  endfunction

  // completion edge of a symbol, or -1 while it can still wait for a signal buffer
  function automatic int completion_edge(int slot, int now);
    if (entry_done[slot] >= 0) begin
      return entry_done[slot] - READY_DELAY;
    end
    if (entry_beats[slot] == 1024 && entry_free_early[slot] && entry_free_late[slot]
        && now > entry_last[slot] + BUFFER_TAKE_CYCLES + BUFFER_GUARD) begin
      return entry_last[slot] + COMPLETION_CYCLES - READY_DELAY;
    end
    return -1;
  endfunction

  function automatic void lane_start(int prefix, int now);
    int slot;
    int completion;
    lane_starts++;
    lane_prefix = prefix;
    lane_length = prefix + SYMBOL_SAMPLES;
    lane_index = 0;
    slot = queue_count > 0 ? queue_head : -1;
    completion = slot >= 0 ? completion_edge(slot, now) : -1;

    // within the window either outcome is correct, and the first sample tells which one the slice took
    if (completion >= 0 && now - completion >= -JUDGE_WINDOW && now - completion <= JUDGE_WINDOW) begin
      lane_symbol = entry_symbol[slot];
      lane_playing = 1'b1;
      start_open = 1'b1;
      open_pulse = 1'b0;
      open_offset = now - completion;
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
      queue_count--;
      return;
    end

    if (slot >= 0 && entry_done[slot] >= 0) begin
      lane_symbol = entry_symbol[slot];
      lane_playing = 1'b1;
      lane_started = 1'b1;
      symbols_played++;
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
      queue_count--;
      return;
    end
    if (slot >= 0) begin
      if (now - entry_first[slot] < JUDGE_WINDOW) begin
        fail($sformatf("first beat %0d cycles before a start, too close to judge", now - entry_first[slot]));
      end
      late_start = now;
      queue_head = (queue_head + 1) % QUEUE_DEPTH;
      queue_count--;
    end
    if (lane_started) begin
      lane_symbol = -1;
      lane_playing = 1'b1;
      expected_underruns++;
      underrun_due++;
      if (!allow_underrun) begin
        fail($sformatf("underrun at edge %0d", now));
      end
    end else begin
      lane_playing = 1'b0;
    end
  endfunction

  function automatic int buffers_held();
    int held;
    held = lane_playing && lane_symbol >= 0 ? 1 : 0;
    for (int position = 0; position < queue_count; position++) begin
      if (entry_done[queue_slot(position)] >= 0) begin
        held++;
      end
    end
    return held;
  endfunction

  function automatic void sample_buffers(int now);
    int take;
    if (process_slot < 0 || entry_beats[process_slot] < 1024) begin
      return;
    end
    take = entry_last[process_slot] + BUFFER_TAKE_CYCLES;
    if (now == take - BUFFER_GUARD) begin
      entry_free_early[process_slot] = buffers_held() < 2;
    end
    if (now == take + BUFFER_GUARD) begin
      entry_free_late[process_slot] = buffers_held() < 2;
    end
  endfunction

  // a symbol whose sample at this playout position is the given value, to name it in a mismatch
  function automatic string sample_owner(int expected, int position, int prefix, logic [31:0] data);
    if (data === 32'h0) begin
      return " (zero)";
    end
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      if (symbol != expected && playout_sample(symbol, position, prefix) === data) begin
        return $sformatf(" (that of symbol %0d)", symbol);
      end
    end
    return "";
  endfunction

  // the symbol's own first sample means played, and zeros or no sample mean dropped
  function automatic void resolve_start(int now, int line);
    bit played;
    bit dropped;
    played = out_valid === 1'b1 && out_data === expect_data[line] && expect_data[line] !== 32'h0;
    dropped = lane_started ? out_valid === 1'b1 && out_data === 32'h0 : out_valid === 1'b0;
    start_open = 1'b0;
    expect_open[line] = 1'b0;
    if (played) begin
      lane_started = 1'b1;
      symbols_played++;
      open_played++;
      if (open_pulse) begin
        fail($sformatf("sts_underrun at a start %0d cycles from a completion that played symbol %0d",
                       open_offset, lane_symbol));
      end
      $display("start %0d cycles from the completion of symbol %0d: played", open_offset, lane_symbol);
      return;
    end
    if (!dropped) begin
      fail($sformatf("start %0d cycles from the completion of symbol %0d neither played it nor dropped it",
                     open_offset, lane_symbol));
      return;
    end
    open_dropped++;
    $display("start %0d cycles from the completion of symbol %0d: dropped", open_offset, lane_symbol);
    lane_symbol = -1;
    expect_data[line] = 32'h0;
    if (!lane_started) begin
      lane_playing = 1'b0;
      expect_valid[line] = 1'b0;
      if (open_pulse) begin
        fail("sts_underrun at a start of a lane that has played no symbol");
      end
      return;
    end
    expected_underruns++;
    if (!open_pulse) begin
      underrun_due++;
    end
    if (!allow_underrun) begin
      fail($sformatf("underrun at edge %0d", now));
    end
  endfunction

  function automatic void check_lane(int now);
    int line;
    line = now % LINE_DEPTH;
    if (now >= compare_from) begin
      if (expect_open[line]) begin
        resolve_start(now, line);
      end
      if (out_valid !== expect_valid[line]) begin
        mismatches++;
        fail($sformatf("out_valid %b at edge %0d, expected %b (symbol %0d, sample %0d)",
                       out_valid, now, expect_valid[line], expect_symbol[line], expect_position[line]));
      end else if (expect_valid[line] && out_data !== expect_data[line]) begin
        mismatches++;
        fail($sformatf("sample %0d of symbol %0d is %h%s at edge %0d, expected %h%s",
                       expect_position[line], expect_symbol[line], out_data,
                       sample_owner(expect_symbol[line], expect_position[line], lane_prefix, out_data),
                       now, expect_data[line],
                       expect_cut[line] > 0 ? $sformatf(", the last sample before a start %0d cycle%s after its tick",
                                                        expect_cut[line], expect_cut[line] > 1 ? "s" : "") : ""));
      end
    end
    expect_valid[line] = 1'b0;
    expect_open[line] = 1'b0;
    expect_cut[line] = 0;
  endfunction

  function automatic void lane_step(int now);
    int line;
    if (!tmr_tick) begin
      if (tmr_start) begin
        fail("bench drove a start outside a tick");
      end
      return;
    end
    line = (now + TICK_TO_SAMPLE_CYCLES) % LINE_DEPTH;
    if (tmr_start) begin
      if (last_sample_edge > now) begin
        expect_cut[last_sample_edge % LINE_DEPTH] = now + TICK_TO_SAMPLE_CYCLES - last_sample_edge;
      end
      lane_start(int'(tmr_prefix), now);
    end else if (lane_playing) begin
      lane_index++;
      if (lane_index >= lane_length) begin
        lane_playing = 1'b0;
      end
    end
    if (lane_playing) begin
      expect_valid[line] = 1'b1;
      expect_data[line] = playout_sample(lane_symbol, lane_index, lane_prefix);
      expect_symbol[line] = lane_symbol;
      expect_position[line] = lane_index;
      expect_open[line] = start_open && lane_index == 0;
      last_sample_edge = now + TICK_TO_SAMPLE_CYCLES;
    end
  endfunction

  // status pulses must follow the event that the model predicts
  function automatic void check_pulses();
    if (sts_underrun === 1'b1) begin
      underrun_pulses++;
      if (underrun_due == 0 && start_open && !open_pulse) begin
        open_pulse = 1'b1;
      end else if (underrun_due == 0) begin
        fail("sts_underrun without an underrun");
      end else begin
        underrun_due--;
      end
    end else if (sts_underrun !== 1'b0) begin
      fail("sts_underrun unknown");
    end
    if (sts_framing_error === 1'b1) begin
      framing_pulses++;
      if (framing_due == 0) begin
        fail("sts_framing_error without a framing error");
      end else begin
        framing_due--;
      end
    end else if (sts_framing_error !== 1'b0) begin
      fail("sts_framing_error unknown");
    end
  endfunction

  int pulse_wait;

  always @(posedge clk) begin : monitor
    int now;
    now = cycle;
    if (!rst_n) begin
      if (reset_low_edges == 0) begin
        model_reset(now);
      end
      reset_low_edges++;
      release_edges = 0;
      if (armed && reset_low_edges > RESET_ENTRY_CYCLES && in_ready !== 1'b0) begin
        fail($sformatf("in_ready %b at edge %0d during the reset", in_ready, now));
      end
      check_lane(now);
    end else begin
      if (reset_low_edges > 0) begin
        armed = 1'b1;
      end
      reset_low_edges = 0;
      if (armed) begin
        if (in_ready && !last_ready) begin
          ready_rise(now);
        end
        if (in_valid) begin
          accept_beat(in_first, now);
        end
        check_lane(now);
        lane_step(now);
        sample_buffers(now);
        if (now >= compare_from) begin
          check_pulses();
        end

        // sts_busy is the inverse of in_ready once both have settled
        release_edges++;
        ready_steady = in_ready === last_ready && release_edges > RESET_CYCLES ? ready_steady + 1 : 0;
        if (ready_steady > 2 && sts_busy !== !in_ready) begin
          fail($sformatf("sts_busy %b with in_ready %b at edge %0d", sts_busy, in_ready, now));
        end

        // a due pulse that has not come in time
        pulse_wait = underrun_due > 0 || framing_due > 0 ? pulse_wait + 1 : 0;
        if (pulse_wait > PULSE_WINDOW) begin
          fail($sformatf("missing status pulse at edge %0d (underruns %0d, framing errors %0d due)",
                         now, underrun_due, framing_due));
          underrun_due = 0;
          framing_due = 0;
        end
      end
    end
    last_ready = in_ready;

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      end_run();
    end
    if (error_count > error_limit) begin
      end_run();
    end
  end

  task automatic check_counts();
    if (underrun_pulses != expected_underruns || framing_pulses != expected_framing) begin
      fail($sformatf("%0d underrun and %0d framing pulses, expected %0d and %0d",
                     underrun_pulses, framing_pulses, expected_underruns, expected_framing));
    end
  endtask

  function automatic void summary();
    $display("%s: %0d symbols played, %0d mismatching samples, %0d underruns, %0d framing errors, symbol time %0d cycles",
             test_name, symbols_played, mismatches, underrun_pulses, framing_pulses, symbol_time_max);
  endfunction

  task automatic end_run();
    summary();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, run_name);
    end
    $finish;
  endtask

  // drivers change inputs at the drive events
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

  // ticks restart at every start, as the symbol timer gives them
  int tick_accumulator = 0;
  int start_request = -1;
  int restart_request = -1;
  int start_prefix = 0;
  int last_start = -1;
  int last_tick = -1;
  int start_gap = -1;

  always @(clk_drive) begin : ticks
    tmr_start = 1'b0;
    if (start_request >= 0 && cycle + 1 >= start_request) begin
      tick_accumulator = 0;
      tmr_tick = 1'b1;
      tmr_start = 1'b1;
      tmr_prefix = 11'(start_prefix);
      start_request = restart_request;
      restart_request = -1;
      last_start = cycle + 1;
      start_gap = last_start - last_tick;
    end else begin
      tick_accumulator += TICK_STEP;
      tmr_tick = tick_accumulator >= TICK_MODULUS;
      if (tmr_tick) begin
        tick_accumulator -= TICK_MODULUS;
      end
      tmr_prefix = 11'($urandom);
    end
    if (tmr_tick) begin
      last_tick = cycle + 1;
    end
  end

  // first tick at or after an edge, on the grid of the last start
  function automatic int tick_from(int from);
    int tick;
    tick = last_start;
    for (int j = 1; tick < from; j++) begin
      tick = last_start + (j * TICK_MODULUS + TICK_STEP - 1) / TICK_STEP;
    end
    return tick;
  endfunction

  task automatic start_at(input int target, input int prefix);
    wait_until(target - 1);
    start_request = target;
    start_prefix = prefix;
    wait_until(target + 1);
  endtask

  // the second start comes one cycle after the first, with the same prefix
  task automatic start_twice(input int target, input int prefix);
    wait_until(target - 1);
    start_request = target;
    restart_request = target + 1;
    start_prefix = prefix;
    wait_until(target + 2);
    if (start_gap != 1) begin
      fail($sformatf("second start came %0d cycles after the first, expected 1", start_gap));
    end
  endtask

  task automatic set_config(input int index);
    cfg_clip_level = case_word(index, 2);
    cfg_band_start = case_word(index, 3);
    cfg_band_width = case_word(index, 4);
    cfg_out_shift = case_word(index, 5);
  endtask

  task automatic scramble_config();
    cfg_clip_level = $urandom;
    cfg_band_start = $urandom;
    cfg_band_width = $urandom;
    cfg_out_shift = $urandom;
  endtask

  // one burst with its configuration; the configuration is scrambled once the load has been taken
  task automatic send_symbol(input int index, input int symbol, input int earliest, input int gap_percent = 0,
                             input int beats = 1024, input bit with_first = 1'b1, input bit when_ready = 1'b1);
    int line;
    wait_until(earliest);
    while (when_ready && with_first && in_ready !== 1'b1) begin
      @(clk_drive);
    end
    set_config(index);
    line = symbol_beat_line[symbol];
    sender_symbol = symbol;
    for (int beat = 0; beat < beats; beat++) begin
      while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        in_valid = 1'b0;
        in_first = 1'($urandom);
        in_data = {$urandom, $urandom};
        @(clk_drive);
      end
      in_valid = 1'b1;
      in_first = with_first && beat == 0;
      in_data = beat_memory[line + beat];
      @(clk_drive);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = {$urandom, $urandom};
    wait_cycles(16);
    scramble_config();
  endtask

  task automatic wait_ready();
    wait_until(0);
    while (in_ready !== 1'b1) begin
      @(clk_drive);
    end
  endtask

  task automatic wait_lane_idle();
    wait_until(0);
    while (lane_playing) begin
      @(clk_drive);
    end
    wait_cycles(TICK_TO_SAMPLE_CYCLES + PULSE_WINDOW);
  endtask

  task automatic write_twiddles(input bit scrambled);
    for (int k = 0; k < 256; k++) begin
      cfg_twiddle_write = 1'b1;
      cfg_twiddle_addr = 8'(k);
      cfg_twiddle_data = scrambled ? $urandom : twiddle_memory[k];
      @(clk_drive);
      cfg_twiddle_write = 1'b0;
      cfg_twiddle_addr = 8'($urandom);
      cfg_twiddle_data = $urandom;
      @(clk_drive);
    end
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic slice_reset();
    wait_until(0);
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  // symbols loaded as soon as the slice is ready and played one a slot
  task automatic run_symbols(input int index [$], input int symbol [$], input int first_prefix_long);
    int starts;
    int slot_start;
    int count;

    count = symbol.size();
    bring_up();
    write_twiddles(1'b0);
    watchdog_cycles = cycle + 40000 * count + LONG_SLOT_CYCLES + 20000;
    fork
      begin
        for (int s = 0; s < count; s++) begin
          wait_ready();
          send_symbol(index[s], symbol[s], cycle + 1);
        end
      end
      begin
        wait_until(cycle + 2);
        while (in_ready) begin
          @(clk_drive);
        end
        wait_ready();
        slot_start = cycle + 100;
        for (starts = 0; starts < count; starts++) begin
          start_at(slot_start, starts == first_prefix_long ? PREFIX_LONG : PREFIX_NORMAL);
          slot_start += starts == first_prefix_long ? LONG_SLOT_CYCLES : SLOT_CYCLES;
        end
      end
    join
    wait_lane_idle();
  endtask

  task automatic test_workload();
    int index;
    int cases [$];
    int symbols [$];
    load_case("workload", index);
    allow_underrun = 1'b0;
    for (int s = 0; s < 4; s++) begin
      cases.push_back(index);
      symbols.push_back(define_symbol(index, s, 0));
    end
    cases.push_back(index);
    symbols.push_back(define_symbol(index, 0, 5));
    run_symbols(cases, symbols, 1);
    if (symbols_played != 5) begin
      fail($sformatf("%0d symbols played, expected 5", symbols_played));
    end
  endtask

  // cases in names give one antenna a symbol, those in every_antenna the first symbol of each antenna
  task automatic test_cases(input string names [$], input int antenna_step, input int most, input string every_antenna [$]);
    int index;
    int cases [$];
    int symbols [$];
    allow_underrun = 1'b0;
    foreach (names[i]) begin
      load_case(names[i], index);
      for (int s = 0; s < case_symbols(index) && s < most; s++) begin
        cases.push_back(index);
        symbols.push_back(define_symbol(index, s, (antenna_step * (i + s) + 1) % case_antennas(index)));
      end
    end
    foreach (every_antenna[i]) begin
      load_case(every_antenna[i], index);
      for (int a = 0; a < case_antennas(index); a++) begin
        cases.push_back(index);
        symbols.push_back(define_symbol(index, 0, a));
      end
    end
    if (error_count > 0) begin
      return;
    end
    run_symbols(cases, symbols, -1);
    if (symbols_played != symbols.size()) begin
      fail($sformatf("%0d symbols played, expected %0d", symbols_played, symbols.size()));
    end
  endtask

  // the second buffer fills while the first plays, and the first is taken again once its playout has ended,
  // so the older symbol waits in the other buffer
  task automatic test_buffer_order();
    int index;
    int slot_start;
    load_case("workload", index);
    allow_underrun = 1'b0;
    bring_up();
    write_twiddles(1'b0);
    watchdog_cycles = cycle + 200000;

    send_symbol(index, define_symbol(index, 0, 1), cycle + 1);
    wait_ready();
    slot_start = cycle + 100;
    start_at(slot_start, PREFIX_NORMAL);
    send_symbol(index, define_symbol(index, 1, 1), cycle + 1);
    wait_ready();
    send_symbol(index, define_symbol(index, 2, 1), cycle + 1);
    wait_ready();
    if (lane_playing) begin
      fail("the first playout had not ended before the third symbol completed");
    end

    // late strobes: each playout ends before the next start
    slot_start = cycle + 300;
    start_at(slot_start, PREFIX_LONG);
    start_at(slot_start + LONG_SLOT_CYCLES + 500, PREFIX_NORMAL);
    wait_lane_idle();
    if (symbols_played != 3) begin
      fail($sformatf("%0d symbols played, expected 3", symbols_played));
    end
  endtask

  // the table is written twice, so the first values must be overwritten
  task automatic test_twiddle_write();
    int index;
    load_case("twiddle_points", index);
    allow_underrun = 1'b0;
    bring_up();
    write_twiddles(1'b1);
    write_twiddles(1'b0);
    watchdog_cycles = cycle + 120000;
    send_symbol(index, define_symbol(index, 0, 6), cycle + 1);
    wait_ready();
    send_symbol(index, define_symbol(index, 0, 3), cycle + 1);
    start_at(cycle + 200, PREFIX_NORMAL);
    wait_ready();
    start_at(last_start + SLOT_CYCLES, PREFIX_NORMAL);
    wait_lane_idle();
    if (symbols_played != 2) begin
      fail($sformatf("%0d symbols played, expected 2", symbols_played));
    end
  endtask

  // beats before a first beat, a first beat in mid-load, beats while in process
  task automatic test_framing();
    int index;
    load_case("workload", index);
    allow_underrun = 1'b0;
    bring_up();
    write_twiddles(1'b0);
    watchdog_cycles = cycle + 90000;
    send_symbol(index, define_symbol(index, 1, 2), cycle + 1, 0, 300, 1'b0);
    send_symbol(index, define_symbol(index, 0, 2), cycle + 1, 20, 700);
    send_symbol(index, define_symbol(index, 0, 3), cycle + 1, 10, 400, 1'b1, 1'b0);
    send_symbol(index, define_symbol(index, 2, 4), cycle + 1, 10, 1024, 1'b1, 1'b0);

    // junk beats and first beats while the symbol is in process
    wait_cycles(2000);
    for (int beat = 0; beat < 200; beat++) begin
      in_valid = 1'($urandom);
      in_first = $urandom_range(9) == 0;
      in_data = {$urandom, $urandom};
      @(clk_drive);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    wait_ready();
    start_at(cycle + 100, PREFIX_LONG);
    wait_lane_idle();
    if (expected_framing != 2 || symbols_played != 1) begin
      fail("the framing run did not give two framing errors and one symbol");
    end
  endtask

  // a start before any symbol, a symbol, an underrun with a late symbol, a missed start, and recovery
  task automatic test_underrun();
    int index;
    int slot_start;
    load_case("clip_none", index);
    allow_underrun = 1'b1;
    bring_up();
    write_twiddles(1'b0);
    watchdog_cycles = cycle + 300000;

    // never started, so a start with nothing complete stays idle
    start_at(cycle + 40, PREFIX_NORMAL);
    send_symbol(index, define_symbol(index, 0, 0), cycle + 1);
    wait_ready();
    slot_start = cycle + 60;
    start_at(slot_start, PREFIX_NORMAL);
    if (expected_underruns != 0) begin
      fail("a lane that never started counted an underrun");
    end

    // the next symbol arrives late, so its slot underruns and the symbol is dropped
    send_symbol(index, define_symbol(index, 1, 1), slot_start + SLOT_CYCLES - symbol_time + 400);
    slot_start += SLOT_CYCLES;
    start_at(slot_start, PREFIX_NORMAL);

    // two symbols wait through a missing start, so the third waits for a buffer
    wait_ready();
    send_symbol(index, define_symbol(index, 0, 2), cycle + 1);
    wait_ready();
    send_symbol(index, define_symbol(index, 1, 3), cycle + 1);
    slot_start += 2 * SLOT_CYCLES;
    start_at(slot_start, PREFIX_LONG);
    fork
      begin
        wait_ready();
        send_symbol(index, define_symbol(index, 0, 4), cycle + 1);
      end
      begin
        slot_start += LONG_SLOT_CYCLES;
        start_at(slot_start, PREFIX_NORMAL);
      end
    join
    wait_ready();
    slot_start += SLOT_CYCLES;
    if (slot_start < cycle + 100) begin
      slot_start = cycle + 100;
    end
    start_at(slot_start, PREFIX_NORMAL);
    wait_lane_idle();
    if (expected_underruns != 1 || symbols_played != 4) begin
      fail($sformatf("%0d underruns and %0d symbols, expected 1 and 4", expected_underruns, symbols_played));
    end
  endtask

  // reset in mid-load, in mid-processing and in mid-playout
  task automatic test_reset();
    int index;
    load_case("workload", index);
    allow_underrun = 1'b0;
    bring_up();
    write_twiddles(1'b0);
    watchdog_cycles = cycle + 200000;

    send_symbol(index, define_symbol(index, 0, 6), cycle + 1, 0, 600);
    slice_reset();
    send_symbol(index, define_symbol(index, 1, 6), cycle + 1);
    wait_cycles(9000);
    slice_reset();
    send_symbol(index, define_symbol(index, 2, 6), cycle + 1);
    wait_ready();
    send_symbol(index, define_symbol(index, 3, 6), cycle + 1);
    start_at(cycle + 80, PREFIX_NORMAL);
    wait_cycles(15000);
    slice_reset();

    // the twiddle table survives the reset
    send_symbol(index, define_symbol(index, 3, 7), cycle + 1);
    wait_ready();
    start_at(cycle + 80, PREFIX_LONG);
    wait_lane_idle();
    if (symbols_played != 2) begin
      fail($sformatf("%0d symbols played, expected 2", symbols_played));
    end
  endtask

  // starts from before to after a completion, each followed by a slot whose symbol is on time
  task automatic test_start_near_completion();
    int index;
    int next;
    int symbol;
    int ready_edge;
    int windows;
    load_case("workload", index);
    allow_underrun = 1'b1;
    bring_up();
    write_twiddles(1'b0);
    windows = 2 * JUDGE_WINDOW + 3;
    watchdog_cycles = cycle + 70000 * windows + 80000;

    // the lane has played a symbol, so a dropped one underruns
    send_symbol(index, define_symbol(index, 0, 0), cycle + 1);
    wait_ready();
    start_at(cycle + 100, PREFIX_NORMAL);

    // one start outside the window at each end
    next = 1;
    for (int offset = -JUDGE_WINDOW - 1; offset <= JUDGE_WINDOW + 1; offset++) begin
      symbol = define_symbol(index, next % 4, next / 4 % 8);
      if (playout_sample(symbol, 0, PREFIX_NORMAL) === 32'h0) begin
        fail($sformatf("symbol %0d starts with a zero sample, so its outcome cannot be told", symbol));
      end
      send_symbol(index, symbol, cycle + 1);
      ready_edge = entry_last[process_slot] + COMPLETION_CYCLES;
      fork
        start_at(ready_edge - READY_DELAY + offset, PREFIX_NORMAL);
        send_symbol(index, define_symbol(index, (next + 1) % 4, (next + 1) / 4 % 8), ready_edge);
      join
      ready_edge = entry_last[process_slot] + COMPLETION_CYCLES;
      start_at(ready_edge + 50, PREFIX_NORMAL);
      next += 2;
    end
    wait_lane_idle();
    if (open_played + open_dropped != 2 * JUDGE_WINDOW + 1) begin
      fail($sformatf("%0d starts played and %0d dropped inside the window, expected %0d in all",
                     open_played, open_dropped, 2 * JUDGE_WINDOW + 1));
    end
    if (symbols_played != windows + 2 + open_played) begin
      fail($sformatf("%0d symbols played, expected %0d", symbols_played, windows + 2 + open_played));
    end
    if (expected_underruns != 1 + open_dropped) begin
      fail($sformatf("%0d underruns, expected %0d", expected_underruns, 1 + open_dropped));
    end
  endtask

  // the first burst after reset completes long after the lane's first start, and later bursts come on time
  task automatic test_first_start();
    int index;
    int first_beat;
    int slot_start;
    load_case("workload", index);
    allow_underrun = 1'b0;
    bring_up();
    write_twiddles(1'b0);
    watchdog_cycles = cycle + 5 * SLOT_CYCLES + 40000;

    // the first symbol completes 2,000 cycles after the first start
    first_beat = cycle + 100;
    slot_start = first_beat + 1023 + COMPLETION_CYCLES - 2000;
    send_symbol(index, define_symbol(index, 0, 5), first_beat);
    fork
      begin
        for (int s = 1; s < 4; s++) begin
          wait_ready();
          send_symbol(index, define_symbol(index, s, 5), cycle + 1);
        end
      end
      begin
        for (int slot = 0; slot < 4; slot++) begin
          start_at(slot_start + slot * SLOT_CYCLES, PREFIX_NORMAL);
        end
      end
    join
    wait_lane_idle();
    if (symbols_played != 3 || expected_underruns != 0) begin
      fail($sformatf("%0d symbols played and %0d underruns, expected 3 and none", symbols_played, expected_underruns));
    end
  endtask

  // starts one and two cycles after a tick cut playouts in the prefix and in the body, and each cut
  // changes the output scale
  task automatic test_start_after_tick();
    int cases [4];
    int symbols [6];
    int slot_start;
    string names [4] = '{"workload", "low_level", "full_scale", "twiddle_points"};
    foreach (names[i]) begin
      load_case(names[i], cases[i]);
    end
    allow_underrun = 1'b0;
    bring_up();
    write_twiddles(1'b0);
    watchdog_cycles = cycle + 320000;
    foreach (symbols[s]) begin
      symbols[s] = define_symbol(cases[s % 4], 0, (s + s / 4) % case_antennas(cases[s % 4]));
    end

    // two symbols wait and the third waits for a buffer
    send_symbol(cases[0], symbols[0], cycle + 1);
    wait_ready();
    send_symbol(cases[1], symbols[1], cycle + 1);
    wait_ready();
    send_symbol(cases[2], symbols[2], cycle + 1);

    // one cycle after a tick, in the prefix
    start_at(cycle + 100, PREFIX_NORMAL);
    start_after_tick(last_start + 600, 1);

    // two cycles after a tick, in the body
    wait_ready();
    send_symbol(cases[3], symbols[3], cycle + 1);
    start_after_tick(cycle + 100, 2);

    // the playout of the third symbol ends, so the fourth and fifth complete
    wait_ready();
    send_symbol(cases[0], symbols[4], cycle + 1);
    wait_ready();
    slot_start = cycle + 100;
    start_at(slot_start, PREFIX_NORMAL);
    fork
      start_after_tick(slot_start + 600, 2);
      begin
        wait_ready();
        send_symbol(cases[1], symbols[5], cycle + 1);
      end
    join

    // one cycle after a tick, in the body
    wait_ready();
    start_after_tick(cycle + 100, 1);
    wait_lane_idle();
    if (symbols_played != 6) begin
      fail($sformatf("%0d symbols played, expected 6", symbols_played));
    end
  endtask

  task automatic start_after_tick(input int from, input int gap);
    start_at(tick_from(from) + gap, PREFIX_NORMAL);
    if (start_gap != gap) begin
      fail($sformatf("start came %0d cycles after a tick, expected %0d", start_gap, gap));
    end
  endtask

  // symbols offered one a slot and starts only in slots 0, 3, 5, 6, 7 and 8
  task automatic test_oldest_buffer();
    int index;
    int slot_start;
    int lead;
    bit start_in [9] = '{1, 0, 0, 1, 0, 1, 1, 1, 1};
    load_case("workload", index);
    allow_underrun = 1'b0;
    bring_up();
    write_twiddles(1'b0);
    watchdog_cycles = cycle + 11 * SLOT_CYCLES;

    lead = 1023 + COMPLETION_CYCLES + 100;
    slot_start = cycle + 10 + lead;
    fork
      begin
        for (int s = 0; s < 6; s++) begin
          send_symbol(index, define_symbol(index, s % 4, 2 + s / 4), slot_start + s * SLOT_CYCLES - lead);
        end
      end
      begin
        foreach (start_in[slot]) begin
          if (start_in[slot]) begin
            start_at(slot_start + slot * SLOT_CYCLES, PREFIX_NORMAL);
          end
        end
      end
    join
    wait_lane_idle();
    if (symbols_played != 6) begin
      fail($sformatf("%0d symbols played, expected 6", symbols_played));
    end
  endtask

  int burst_end;

  // a start in the cycle after a start cuts the first symbol and plays the next from its first prefix
  // sample, and the later symbols, one a slot, each find a signal buffer free at pass 6
  task automatic test_restart_next_cycle();
    int index;
    int symbols [6];
    int slot_start;
    load_case("workload", index);
    allow_underrun = 1'b0;
    bring_up();
    write_twiddles(1'b0);
    watchdog_cycles = cycle + 2 * (1024 + COMPLETION_CYCLES) + 6 * SLOT_CYCLES + 20000;
    foreach (symbols[s]) begin
      symbols[s] = define_symbol(index, s % 4, 3 + s / 4);
    end
    if (playout_sample(symbols[1], 0, PREFIX_NORMAL) === playout_sample(symbols[0], 0, PREFIX_NORMAL)) begin
      fail($sformatf("symbols %0d and %0d start with the same sample, so the second start cannot be told",
                     symbols[0], symbols[1]));
    end

    // symbols 0 and 1 wait in both signal buffers
    burst_end = -1;
    send_unheld(index, symbols[0], cycle + 1);
    send_unheld(index, symbols[1], cycle + 1);
    accept_unheld(symbols[2]);

    // each burst begins 100 cycles into the slot before its own, once a signal buffer has been freed
    slot_start = cycle + 100;
    fork
      begin
        start_twice(slot_start, PREFIX_NORMAL);
        check_playing(symbols[1]);
        for (int s = 2; s < 6; s++) begin
          start_at(slot_start + 1 + (s - 1) * SLOT_CYCLES, PREFIX_NORMAL);
          check_playing(symbols[s]);
        end
      end
      begin
        for (int s = 2; s < 6; s++) begin
          send_unheld(index, symbols[s], slot_start + 1 + (s - 2) * SLOT_CYCLES + 100);
        end
      end
    join
    wait_lane_idle();
    if (symbols_played != 6) begin
      fail($sformatf("%0d symbols played, expected 6", symbols_played));
    end
  endtask

  task automatic check_playing(input int symbol);
    if (!lane_playing || lane_symbol != symbol) begin
      fail($sformatf("start at edge %0d plays symbol %0d, expected %0d", last_start, lane_symbol, symbol));
    end
  endtask

  // with a signal buffer free at pass 6, in_ready is seen high COMPLETION_CYCLES after the last beat
  task automatic accept_unheld(input int symbol);
    int limit;
    wait_until(0);
    limit = (burst_end < 0 ? cycle : burst_end + COMPLETION_CYCLES) + ACCEPT_MARGIN;
    while (in_ready !== 1'b1) begin
      if (cycle >= limit) begin
        fail($sformatf("burst of symbol %0d held: in_ready low at edge %0d, %0d cycles after the last beat before it",
                       symbol, cycle, cycle - burst_end));
        end_run();
      end
      @(clk_drive);
    end
  endtask

  task automatic send_unheld(input int index, input int symbol, input int earliest);
    wait_until(earliest);
    accept_unheld(symbol);
    send_symbol(index, symbol, cycle + 1);
    if (process_slot < 0) begin
      fail($sformatf("burst of symbol %0d was not taken", symbol));
      end_run();
    end
    burst_end = entry_last[process_slot];
  endtask

  function automatic void bench_init();
    model_reset(0);
    armed = 1'b0;
    reset_low_edges = 0;
    ready_steady = 0;
    release_edges = 0;
    last_ready = 1'b0;
    lane_starts = 0;
    expected_underruns = 0;
    expected_framing = 0;
    underrun_pulses = 0;
    framing_pulses = 0;
    allow_underrun = 1'b1;
    mismatches = 0;
    symbols_played = 0;
    symbol_time = 0;
    symbol_time_max = 0;
    pulse_wait = 0;
    sender_symbol = 0;
    open_played = 0;
    open_dropped = 0;
  endfunction

  task automatic run_test(input string name);
    string names [$];
    case (name)
      "workload": test_workload();
      "clip": begin
        names = '{"clip_none", "clip_heavy", "clip_zero", "clip_light"};
        test_cases(names, 3, 1, '{});
      end
      "band": begin
        names = '{"band_empty", "band_full", "band_dc"};
        test_cases(names, 3, 1, '{"shift_max", "shift_min"});
      end
      "full_scale": begin
        names = '{"full_scale"};
        test_cases(names, 5, 2, '{"low_level"});
      end
      "twiddle_write": test_twiddle_write();
      "framing": test_framing();
      "underrun": test_underrun();
      "buffer_order": test_buffer_order();
      "reset": test_reset();
      "start_near_completion": test_start_near_completion();
      "first_start": test_first_start();
      "start_after_tick": test_start_after_tick();
      "oldest_buffer": test_oldest_buffer();
      "restart_next_cycle": test_restart_next_cycle();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // a run can list several tests, separated by commas, and each starts from its own reset
  initial begin
    string tests [$];
    int from;
    // a value written before the first delay of an initial block reads stale in Verilator once another
    // process changes it, so the bench state is set after one
    #0.1;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "workload";
    end
    from = 0;
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == ",") begin
        tests.push_back(run_name.substr(from, i - 1));
        from = i + 1;
      end
    end

    foreach (tests[i]) begin
      if (i > 0) begin
        summary();
      end
      bench_init();
      test_name = tests[i];
      run_test(test_name);
      wait_cycles(1);
      check_counts();
    end
    end_run();
  end

endmodule
