module cfr_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset_n
);

  logic reset_n_sync;

  cfr_sync u_sync (
    .clk (clk),
    .d   (reset_n_pin),
    .q   (reset_n_sync)
  );

  // the pin drives the reset net directly in test mode
  assign reset_n = scan_mode ? reset_n_pin : reset_n_sync;

endmodule
