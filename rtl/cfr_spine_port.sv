module cfr_spine_port (
  input  logic        clk,

  input  logic        reset_n_in,
  input  logic        in_valid_in,
  input  logic        in_first_in,
  input  logic [63:0] in_data_in,
  input  logic        tmr_tick_in,
  input  logic        tmr_start_in,
  input  logic [10:0] tmr_prefix_in,
  input  logic [85:0] config_in,

  output logic        slice_rst_n,
  output logic        slice_in_valid,
  output logic        slice_in_first,
  output logic [63:0] slice_in_data,
  output logic        slice_tmr_tick,
  output logic        slice_tmr_start,
  output logic [10:0] slice_tmr_prefix,
  output logic [15:0] slice_cfg_clip_level,
  output logic [10:0] slice_cfg_band_start,
  output logic [11:0] slice_cfg_band_width,
  output logic [5:0]  slice_cfg_out_shift,
  output logic        slice_cfg_twiddle_write,
  output logic [7:0]  slice_cfg_twiddle_addr,
  output logic [31:0] slice_cfg_twiddle_data,

  input  logic        slice_in_ready,
  input  logic        slice_out_valid,
  input  logic [31:0] slice_out_data,
  input  logic        slice_sts_busy,
  input  logic        slice_sts_underrun,
  input  logic        slice_sts_framing_error,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [3:0]  status
);

  // towards the slice
  always_ff @(posedge clk) begin
    slice_rst_n <= reset_n_in;
    slice_in_valid <= in_valid_in;
    slice_in_first <= in_first_in;
    slice_in_data <= in_data_in;
    slice_tmr_tick <= tmr_tick_in;
    slice_tmr_start <= tmr_start_in;
    slice_tmr_prefix <= tmr_prefix_in;
  end

  always_ff @(posedge clk) begin
    slice_cfg_clip_level <= config_in[15:0];
    slice_cfg_band_start <= config_in[26:16];
    slice_cfg_band_width <= config_in[38:27];
    slice_cfg_out_shift <= config_in[44:39];
    slice_cfg_twiddle_write <= config_in[45];
    slice_cfg_twiddle_addr <= config_in[53:46];
    slice_cfg_twiddle_data <= config_in[85:54];
  end

  // from the slice
  always_ff @(posedge clk) begin
    out_valid <= slice_out_valid;
    out_data <= slice_out_data;
    status <= {slice_sts_framing_error, slice_sts_underrun, slice_sts_busy, slice_in_ready};
  end

endmodule
