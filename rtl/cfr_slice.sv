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

endmodule
