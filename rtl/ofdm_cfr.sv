module ofdm_cfr (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,

  input  logic         pc_valid,
  input  logic         pc_first,
  input  logic [63:0]  pc_data,
  input  logic [2:0]   pc_antenna,
  output logic [7:0]   pc_ready,

  input  logic         sym_strobe,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [7:0]   uc_valid,
  output logic [255:0] uc_data,

  input  logic [511:0] fab_in_data,
  input  logic         fab_in_valid,
  output logic         fab_in_credit,

  output logic [511:0] fab_out_data,
  output logic         fab_out_valid,
  input  logic         fab_out_credit
);

  // resets
  logic core_reset_n;
  logic apb_reset_n;
  logic west_reset_n;
  logic east_reset_n;
  logic register_file_reset_n;
  logic timer_reset_n;
  logic distributor_reset_n;

  cfr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .scan_mode   (scan_mode),
    .reset_n     (core_reset_n)
  );

  cfr_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .scan_mode   (scan_mode),
    .reset_n     (apb_reset_n)
  );

  cfr_reset_pipeline u_reset_pipeline (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .west_reset_n          (west_reset_n),
    .east_reset_n          (east_reset_n),
    .register_file_reset_n (register_file_reset_n),
    .timer_reset_n         (timer_reset_n),
    .distributor_reset_n   (distributor_reset_n)
  );

  // register access across the clocks
  logic        request;
  logic [9:0]  request_word;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        access;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic        read_error;

  cfr_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .preset_n       (apb_reset_n),
    .scan_en        (scan_en),
    .core_reset_n   (register_file_reset_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  cfr_apb_target u_apb_target (
    .clk            (clk),
    .rst_n          (register_file_reset_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .access         (access),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_data    (access_data),
    .read_data      (read_data),
    .read_error     (read_error)
  );

  // registers
  logic [15:0]  clip_level;
  logic [10:0]  band_start;
  logic [11:0]  band_width;
  logic [5:0]   out_shift;
  logic         twiddle_write;
  logic [7:0]   twiddle_addr;
  logic [31:0]  twiddle_data;
  logic [10:0]  prefix_normal;
  logic [10:0]  prefix_long;
  logic [127:0] start_delay;
  logic         symbol_number_write;
  logic [3:0]   symbol_number_data;
  logic [3:0]   symbol_number;
  logic         synced;
  logic [7:0]   slice_ready;
  logic [7:0]   slice_busy;
  logic [7:0]   slice_underrun;
  logic [7:0]   slice_framing_error;

  cfr_register_file u_register_file (
    .clk                 (clk),
    .rst_n               (register_file_reset_n),
    .scan_en             (scan_en),
    .access              (access),
    .access_write        (access_write),
    .access_word         (access_word),
    .access_data         (access_data),
    .read_data           (read_data),
    .read_error          (read_error),
    .clip_level          (clip_level),
    .band_start          (band_start),
    .band_width          (band_width),
    .out_shift           (out_shift),
    .twiddle_write       (twiddle_write),
    .twiddle_addr        (twiddle_addr),
    .twiddle_data        (twiddle_data),
    .prefix_normal       (prefix_normal),
    .prefix_long         (prefix_long),
    .start_delay         (start_delay),
    .symbol_number_write (symbol_number_write),
    .symbol_number_data  (symbol_number_data),
    .symbol_number       (symbol_number),
    .synced              (synced),
    .slice_busy          (slice_busy),
    .slice_underrun      (slice_underrun),
    .slice_framing_error (slice_framing_error)
  );

  // symbol timer
  logic        timer_tick;
  logic [7:0]  timer_start;
  logic [10:0] timer_prefix;

  cfr_symbol_timer u_symbol_timer (
    .clk                 (clk),
    .rst_n               (timer_reset_n),
    .scan_en             (scan_en),
    .sym_strobe          (sym_strobe),
    .prefix_normal       (prefix_normal),
    .prefix_long         (prefix_long),
    .start_delay         (start_delay),
    .symbol_number_write (symbol_number_write),
    .symbol_number_data  (symbol_number_data),
    .symbol_number       (symbol_number),
    .synced              (synced),
    .tick                (timer_tick),
    .start               (timer_start),
    .prefix              (timer_prefix)
  );

  // input distributor
  logic [7:0]  trunk_valid;
  logic        trunk_first;
  logic [63:0] trunk_data;

  cfr_input_distributor u_input_distributor (
    .clk         (clk),
    .rst_n       (distributor_reset_n),
    .scan_en     (scan_en),
    .pc_valid    (pc_valid),
    .pc_first    (pc_first),
    .pc_data     (pc_data),
    .pc_antenna  (pc_antenna),
    .pc_ready    (pc_ready),
    .slice_ready (slice_ready),
    .trunk_valid (trunk_valid),
    .trunk_first (trunk_first),
    .trunk_data  (trunk_data)
  );

  // spine distribution
  logic [519:0] beat_to_slice;
  logic [7:0]   valid_to_slice;
  logic [95:0]  timer_to_slice;
  logic [7:0]   start_to_slice;
  logic [687:0] config_to_slice;

  cfr_spine_broadcast #(
    .WIDTH        (65),
    .COLUMN_STAGE (1'b1)
  ) u_input_tree (
    .clk        (clk),
    .data_in    ({trunk_first, trunk_data}),
    .slice_data (beat_to_slice)
  );

  cfr_spine_select #(
    .COLUMN_STAGE (1'b1)
  ) u_input_select (
    .clk          (clk),
    .select_in    (trunk_valid),
    .slice_select (valid_to_slice)
  );

  cfr_spine_broadcast #(
    .WIDTH        (12),
    .COLUMN_STAGE (1'b0)
  ) u_timer_tree (
    .clk        (clk),
    .data_in    ({timer_prefix, timer_tick}),
    .slice_data (timer_to_slice)
  );

  cfr_spine_select #(
    .COLUMN_STAGE (1'b0)
  ) u_timer_select (
    .clk          (clk),
    .select_in    (timer_start),
    .slice_select (start_to_slice)
  );

  cfr_spine_broadcast #(
    .WIDTH        (86),
    .COLUMN_STAGE (1'b0)
  ) u_config_tree (
    .clk        (clk),
    .data_in    ({twiddle_data, twiddle_addr, twiddle_write, out_shift, band_width, band_start, clip_level}),
    .slice_data (config_to_slice)
  );

  // slices and their spine registers
  logic [7:0]   lane_valid;
  logic [255:0] lane_data;
  logic [31:0]  status_from_slice;

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic        slice_rst_n;
    logic        slice_in_valid;
    logic        slice_in_first;
    logic [63:0] slice_in_data;
    logic        slice_in_ready;
    logic        slice_out_valid;
    logic [31:0] slice_out_data;
    logic        slice_tmr_tick;
    logic        slice_tmr_start;
    logic [10:0] slice_tmr_prefix;
    logic [15:0] slice_cfg_clip_level;
    logic [10:0] slice_cfg_band_start;
    logic [11:0] slice_cfg_band_width;
    logic [5:0]  slice_cfg_out_shift;
    logic        slice_cfg_twiddle_write;
    logic [7:0]  slice_cfg_twiddle_addr;
    logic [31:0] slice_cfg_twiddle_data;
    logic        slice_sts_busy;
    logic        slice_sts_underrun;
    logic        slice_sts_framing_error;
    logic [3:0]  slice_scan_out;

    cfr_spine_port u_spine (
      .clk                     (clk),
      .reset_n_in              (((slice % 4) < 2) ? west_reset_n : east_reset_n),
      .in_valid_in             (valid_to_slice[slice]),
      .in_first_in             (beat_to_slice[65*slice+64]),
      .in_data_in              (beat_to_slice[65*slice+:64]),
      .tmr_tick_in             (timer_to_slice[12*slice]),
      .tmr_start_in            (start_to_slice[slice]),
      .tmr_prefix_in           (timer_to_slice[12*slice+1+:11]),
      .config_in               (config_to_slice[86*slice+:86]),
      .slice_rst_n             (slice_rst_n),
      .slice_in_valid          (slice_in_valid),
      .slice_in_first          (slice_in_first),
      .slice_in_data           (slice_in_data),
      .slice_tmr_tick          (slice_tmr_tick),
      .slice_tmr_start         (slice_tmr_start),
      .slice_tmr_prefix        (slice_tmr_prefix),
      .slice_cfg_clip_level    (slice_cfg_clip_level),
      .slice_cfg_band_start    (slice_cfg_band_start),
      .slice_cfg_band_width    (slice_cfg_band_width),
      .slice_cfg_out_shift     (slice_cfg_out_shift),
      .slice_cfg_twiddle_write (slice_cfg_twiddle_write),
      .slice_cfg_twiddle_addr  (slice_cfg_twiddle_addr),
      .slice_cfg_twiddle_data  (slice_cfg_twiddle_data),
      .slice_in_ready          (slice_in_ready),
      .slice_out_valid         (slice_out_valid),
      .slice_out_data          (slice_out_data),
      .slice_sts_busy          (slice_sts_busy),
      .slice_sts_underrun      (slice_sts_underrun),
      .slice_sts_framing_error (slice_sts_framing_error),
      .out_valid               (lane_valid[slice]),
      .out_data                (lane_data[32*slice+:32]),
      .status                  (status_from_slice[4*slice+:4])
    );

    // top chain 2k + j runs through slice chains 2j and 2j + 1 of slice k
    cfr_slice u_slice (
      .clk               (clk),
      .rst_n             (slice_rst_n),
      .scan_en           (scan_en),
      .scan_mode         (scan_mode),
      .scan_in           ({slice_scan_out[2], scan_in[2*slice+1], slice_scan_out[0], scan_in[2*slice]}),
      .scan_out          (slice_scan_out),
      .in_valid          (slice_in_valid),
      .in_first          (slice_in_first),
      .in_data           (slice_in_data),
      .in_ready          (slice_in_ready),
      .out_valid         (slice_out_valid),
      .out_data          (slice_out_data),
      .tmr_tick          (slice_tmr_tick),
      .tmr_start         (slice_tmr_start),
      .tmr_prefix        (slice_tmr_prefix),
      .cfg_clip_level    (slice_cfg_clip_level),
      .cfg_band_start    (slice_cfg_band_start),
      .cfg_band_width    (slice_cfg_band_width),
      .cfg_out_shift     (slice_cfg_out_shift),
      .cfg_twiddle_write (slice_cfg_twiddle_write),
      .cfg_twiddle_addr  (slice_cfg_twiddle_addr),
      .cfg_twiddle_data  (slice_cfg_twiddle_data),
      .sts_busy          (slice_sts_busy),
      .sts_underrun      (slice_sts_underrun),
      .sts_framing_error (slice_sts_framing_error)
    );

    assign scan_out[2*slice] = slice_scan_out[1];
    assign scan_out[2*slice+1] = slice_scan_out[3];
  end

  // status back to the west end
  logic [31:0] status_at_west;

  cfr_spine_gather #(
    .WIDTH (4)
  ) u_status_gather (
    .clk        (clk),
    .slice_data (status_from_slice),
    .data_out   (status_at_west)
  );

  for (genvar slice = 0; slice < 8; slice++) begin : g_status
    assign slice_ready[slice] = status_at_west[4*slice];
    assign slice_busy[slice] = status_at_west[4*slice+1];
    assign slice_underrun[slice] = status_at_west[4*slice+2];
    assign slice_framing_error[slice] = status_at_west[4*slice+3];
  end

  // output collector
  cfr_output_collector u_output_collector (
    .clk        (clk),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .uc_valid   (uc_valid),
    .uc_data    (uc_data)
  );

  // fabric link, south to north, with credits running back
  logic [7:0]   fabric_valid_1;
  logic [511:0] fabric_data_1;
  logic [7:0]   fabric_valid_2;
  logic [511:0] fabric_data_2;
  logic         fabric_credit_2;
  logic         fabric_credit_3;

  cfr_fabric_open_stage u_fabric_stage_1 (
    .clk        (clk),
    .valid_in   (fab_in_valid),
    .data_in    (fab_in_data),
    .valid_out  (fabric_valid_1),
    .data_out   (fabric_data_1),
    .credit_in  (fabric_credit_2),
    .credit_out (fab_in_credit)
  );

  cfr_fabric_gated_stage #(
    .VALID_COPIES (8)
  ) u_fabric_stage_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .valid_in   (fabric_valid_1),
    .data_in    (fabric_data_1),
    .valid_out  (fabric_valid_2),
    .data_out   (fabric_data_2),
    .credit_in  (fabric_credit_3),
    .credit_out (fabric_credit_2)
  );

  cfr_fabric_gated_stage #(
    .VALID_COPIES (1)
  ) u_fabric_stage_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .valid_in   (fabric_valid_2),
    .data_in    (fabric_data_2),
    .valid_out  (fab_out_valid),
    .data_out   (fab_out_data),
    .credit_in  (fab_out_credit),
    .credit_out (fabric_credit_3)
  );

  // scan
  // the chains of the top's own flops are stitched after placement
  assign scan_out[17:16] = '0;

endmodule
