`timescale 1ns/1ps

module ofdm_cfr_scan_tb;

  localparam int CHAINS = 18;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int PATTERN_BITS = 64;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;
  logic [7:0] pc_ready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] uc_valid;
  logic [255:0] uc_data;
  logic fab_in_credit;
  logic [511:0] fab_out_data;
  logic fab_out_valid;

  ofdm_cfr dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (1'b1),
    .presetn        (1'b1),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pc_valid       (1'b0),
    .pc_first       (1'b0),
    .pc_data        (64'd0),
    .pc_antenna     (3'd0),
    .pc_ready       (pc_ready),
    .sym_strobe     (1'b0),
    .apb_paddr      (12'd0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .uc_valid       (uc_valid),
    .uc_data        (uc_data),
    .fab_in_data    (512'd0),
    .fab_in_valid   (1'b0),
    .fab_in_credit  (fab_in_credit),
    .fab_out_data   (fab_out_data),
    .fab_out_valid  (fab_out_valid),
    .fab_out_credit (1'b0)
  );

  // chain lengths and inversions, traced from the netlists
  int chain_count;
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;
  int shortest = 0;

  // one pseudo-random bit stream a chain, kept whole for the comparison
  bit pattern [CHAINS][$];
  logic [15:0] lfsr [CHAINS];
  int edges = 0;
  int errors = 0;
  int unknowns = 0;
  int compared [CHAINS];
  bit failed [CHAINS];
  int failed_chains = 0;

  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
    return lfsr[chain][0];
  endfunction

  // both clocks rise together, and scan_out is compared at the falling edge, clear of the flops' own update
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= length[chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ invert[chain][0])) begin
          errors++;
          unknowns += $isunknown(scan_out[chain]) ? 1 : 0;
          failed[chain] = 1'b1;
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
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has no flops", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = (chain == 0 || length[chain] < shortest) ? length[chain] : shortest;
      lfsr[chain] = 16'hace1 + 16'(977 * chain);
      compared[chain] = 0;
    end

    // the longest chain is flushed, and PATTERN_BITS more bits follow it out.
    // Inputs change a quarter period after the falling edge.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SHIFT_PERIOD / 4.0);
      clk = 1'b1;
      pclk = 1'b1;
      edges++;
      #(SHIFT_PERIOD / 2.0);
      clk = 1'b0;
      pclk = 1'b0;
    end
    #(SHIFT_PERIOD / 4.0);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != longest + PATTERN_BITS - length[chain] + 1) begin
        errors++;
        failed[chain] = 1'b1;
        $error("chain %0d: %0d bits compared", chain, compared[chain]);
      end
      failed_chains += failed[chain] ? 1 : 0;
    end
    if (errors != 0) begin
      $fatal(1, "SCAN FAIL: %0d mismatches, %0d of them unknown, on %0d of %0d chains", errors, unknowns, failed_chains,
             CHAINS);
    end
    $display("SCAN PASS: %0d chains of %0d to %0d flops shifted %0d bits", CHAINS, shortest, longest,
             longest + PATTERN_BITS);
    $finish;
  end

endmodule
