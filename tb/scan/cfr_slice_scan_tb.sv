`timescale 1ns/1ps

module cfr_slice_scan_tb;

  localparam int CHAINS = 4;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int FLUSH_BITS = 64;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic in_ready;
  logic out_valid;
  logic [31:0] out_data;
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
    .in_valid          (1'b0),
    .in_first          (1'b0),
    .in_data           (64'd0),
    .in_ready          (in_ready),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .tmr_tick          (1'b0),
    .tmr_start         (1'b0),
    .tmr_prefix        (11'd0),
    .cfg_clip_level    (16'd0),
    .cfg_band_start    (11'd0),
    .cfg_band_width    (12'd0),
    .cfg_out_shift     (6'd0),
    .cfg_twiddle_write (1'b0),
    .cfg_twiddle_addr  (8'd0),
    .cfg_twiddle_data  (32'd0),
    .sts_busy          (sts_busy),
    .sts_underrun      (sts_underrun),
    .sts_framing_error (sts_framing_error)
  );

  // chain lengths and inversions, traced from the netlist
  int chain_count;
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  // one pseudo-random bit stream a chain, kept whole for the comparison
  bit pattern [CHAINS][$];
  logic [15:0] lfsr [CHAINS];
  int edges = 0;
  int errors = 0;
  int compared [CHAINS];

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  // a bit enters at each rising edge and shows at scan_out after as many edges as the chain has flops,
  // so scan_out is compared at the falling edges, clear of the flops' own update
  always @(negedge clk) begin
    for (int chain = 0; chain < chain_count; chain++) begin
      if (edges >= length[chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ invert[chain][0])) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $error("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], edges,
                   pattern[chain][edges - length[chain]] ^ invert[chain][0]);
          end
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $fatal(1, "the chain count must be given as +chains=%0d", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "chain %0d has no length or inversion", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 16'hace1 + 16'(977 * chain);
      compared[chain] = 0;
    end

    // inputs change a quarter period after the falling edge
    for (int cycle = 0; cycle < longest + FLUSH_BITS; cycle++) begin
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SHIFT_PERIOD / 4.0);
      clk = 1'b1;
      edges++;
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b0;
    end
    #(SHIFT_PERIOD / 4.0);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < FLUSH_BITS) begin
        errors++;
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains of %0d to %0d flops shifted %0d bits", chain_count,
               length[CHAINS - 1], longest, longest + FLUSH_BITS);
    end else begin
      $display("SCAN FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
