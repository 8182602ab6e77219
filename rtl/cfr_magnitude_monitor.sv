module cfr_magnitude_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_restart,
  input  logic [31:0] sample0,
  input  logic [31:0] sample1,
  input  logic        capture,
  output logic [4:0]  magnitude_bits
);

  logic signed [15:0] component [4];
  logic [15:0] magnitude [4];
  logic [15:0] combined;
  logic        combined_valid;
  logic        combined_restart;
  logic [15:0] combined_q;
  logic [15:0] accumulated;

  assign component[0] = sample0[31:16];
  assign component[1] = sample0[15:0];
  assign component[2] = sample1[31:16];
  assign component[3] = sample1[15:0];

  // bitlen of the largest magnitude is the bitlen of the OR of all magnitudes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (component[i][15]) begin
        magnitude[i] = 16'(-(17'(component[i])));
      end else begin
        magnitude[i] = 16'(component[i]);
      end
    end
  end

  assign combined = magnitude[0] | magnitude[1] | magnitude[2] | magnitude[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combined_valid <= 1'b0;
      combined_restart <= 1'b0;
    end else begin
      combined_valid <= sample_valid;
      combined_restart <= sample_valid & sample_restart;
    end
  end

  always_ff @(posedge clk) begin
    combined_q <= combined;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || capture) begin
      accumulated <= 16'd0;
    end else if (combined_restart) begin
      accumulated <= combined_q;
    end else if (combined_valid) begin
      accumulated <= accumulated | combined_q;
    end
  end

  always_comb begin
    magnitude_bits = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (accumulated[i]) begin
        magnitude_bits = 5'(i + 1);
      end
    end
  end

endmodule
