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

endmodule
