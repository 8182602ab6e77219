module cfr_reset_pipeline (
  input  logic clk,
  input  logic reset_n,
  output logic west_reset_n,
  output logic east_reset_n,
  output logic register_file_reset_n,
  output logic timer_reset_n,
  output logic distributor_reset_n
);

  logic root_q;
  logic trunk_q;

  // root at the west end of the spine
  // scan_mode's bypass makes the root the first register behind rst_n, so it feeds one register alone
  always_ff @(posedge clk) begin
    root_q <= reset_n;
    trunk_q <= root_q;
  end

  // one copy for each half of the spine
  always_ff @(posedge clk) begin
    west_reset_n <= trunk_q;
    east_reset_n <= trunk_q;
  end

  // unit copies, as deep as the slice pins
  always_ff @(posedge clk) begin
    register_file_reset_n <= west_reset_n;
    timer_reset_n <= west_reset_n;
    distributor_reset_n <= west_reset_n;
  end

endmodule
