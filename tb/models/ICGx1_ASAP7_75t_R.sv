module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // the cell's latch is open while CLK is low; sampling at the falling edge is the same
  // for enables that change only after a rising edge
  always_ff @(negedge CLK) begin
    enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
