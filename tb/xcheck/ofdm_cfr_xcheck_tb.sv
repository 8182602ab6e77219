`timescale 1ns/1ps

module ofdm_cfr_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int FABRIC_CLEAR_CYCLES = 3;
  localparam int READY_RELEASE_CYCLES = 3;
  localparam int RUN_CYCLES = 4000;
  localparam int REPORT_LIMIT = 10;

  localparam logic [11:0] ADDRESS_CLIP_LEVEL = 12'h000;
  localparam logic [11:0] ADDRESS_SYMBOL_NUMBER = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS = 12'h01c;
  localparam logic [11:0] ADDRESS_START_DELAY = 12'h020;
  localparam logic [11:0] ADDRESS_UNDERRUNS = 12'h040;
  localparam logic [11:0] ADDRESS_TWIDDLE = 12'h400;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h800;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [17:0] scan_in = 'x;
  logic [17:0] scan_out;

  logic pc_valid = 1'b0;
  logic pc_first = 1'bx;
  logic [63:0] pc_data = 'x;
  logic [2:0] pc_antenna = 'x;
  logic [7:0] pc_ready;

  logic sym_strobe = 1'b0;

  logic [11:0] apb_paddr = 'x;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [7:0] uc_valid;
  logic [255:0] uc_data;

  logic [511:0] fab_in_data = 'x;
  logic fab_in_valid = 1'b0;
  logic fab_in_credit;
  logic [511:0] fab_out_data;
  logic fab_out_valid;
  logic fab_out_credit = 1'b0;

  ofdm_cfr dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pc_valid       (pc_valid),
    .pc_first       (pc_first),
    .pc_data        (pc_data),
    .pc_antenna     (pc_antenna),
    .pc_ready       (pc_ready),
    .sym_strobe     (sym_strobe),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .uc_valid       (uc_valid),
    .uc_data        (uc_data),
    .fab_in_data    (fab_in_data),
    .fab_in_valid   (fab_in_valid),
    .fab_in_credit  (fab_in_credit),
    .fab_out_data   (fab_out_data),
    .fab_out_valid  (fab_out_valid),
    .fab_out_credit (fab_out_credit)
  );

  // clocks, inputs change a quarter period after the rising edge
  int cycle = 0;
  int pclk_cycle = 0;
  event clk_drive;
  event pclk_drive;

  initial begin
    forever begin
      #0.5;
      cycle++;
      clk = 1'b1;
      #0.25;
      -> clk_drive;
      #0.25;
      clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #5.0;
      pclk_cycle++;
      pclk = 1'b1;
      #2.5;
      -> pclk_drive;
      #2.5;
      pclk = 1'b0;
    end
  end

  // a reset shorter than its minimum is the stimulus that must fail
  int core_reset_cycles = CORE_RESET_CYCLES;
  int apb_reset_cycles = APB_RESET_CYCLES;
  int core_release = -1;
  int apb_release = -1;
  int errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $error("%s", message);
    end
  endfunction

  // control outputs at the clk edges
  always @(posedge clk) begin
    if (core_release >= 0 && cycle > core_release) begin
      if ($isunknown(pc_ready)) begin
        report($sformatf("pc_ready %b at clk edge %0d, %0d after the core reset", pc_ready, cycle, cycle - core_release));
      end
      if ($isunknown(uc_valid)) begin
        report($sformatf("uc_valid %b at clk edge %0d, %0d after the core reset", uc_valid, cycle, cycle - core_release));
      end
      if (cycle - core_release <= READY_RELEASE_CYCLES && (pc_ready !== 8'd0 || uc_valid !== 8'd0)) begin
        report($sformatf("pc_ready %b and uc_valid %b are not low at the end of the core reset", pc_ready, uc_valid));
      end
    end
    if (cycle > FABRIC_CLEAR_CYCLES) begin
      if ($isunknown(fab_out_valid)) begin
        report($sformatf("fab_out_valid %b at clk edge %0d", fab_out_valid, cycle));
      end
      if ($isunknown(fab_in_credit)) begin
        report($sformatf("fab_in_credit %b at clk edge %0d", fab_in_credit, cycle));
      end
    end
  end

  // APB outputs at the pclk edges
  always @(posedge pclk) begin
    if (apb_release >= 0 && pclk_cycle > apb_release) begin
      if ($isunknown(apb_pready)) begin
        report($sformatf("apb_pready %b at pclk edge %0d", apb_pready, pclk_cycle));
      end
      if (apb_pready === 1'b1 && $isunknown(apb_pslverr)) begin
        report($sformatf("apb_pslverr %b with apb_pready at pclk edge %0d", apb_pslverr, pclk_cycle));
      end
    end
  end

  // APB master, address and data unknown between accesses
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit expected_error);
    int waited;
    @(pclk_drive);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(pclk_drive);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 40) begin
      @(pclk_drive);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      report($sformatf("APB access to %h does not complete", address));
    end else if (apb_pslverr !== expected_error) begin
      report($sformatf("APB access to %h ends with pslverr %b", address, apb_pslverr));
    end else if (!write && $isunknown(apb_prdata)) begin
      report($sformatf("APB read of %h returns %h", address, apb_prdata));
    end
    @(pclk_drive);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  // a short burst for one antenna, the bus unknown between beats
  task automatic send_beats(input int antenna, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(clk_drive);
      pc_valid = 1'b1;
      pc_first = beat == 0;
      pc_antenna = 3'(antenna);
      pc_data = {$urandom, $urandom};
      while (pc_ready[antenna] !== 1'b1) begin
        @(clk_drive);
      end
    end
    @(clk_drive);
    pc_valid = 1'b0;
    pc_first = 1'bx;
    pc_antenna = 'x;
    pc_data = 'x;
  endtask

  // both resets start together from an unknown state
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    fork
      begin
        repeat (core_reset_cycles) begin
          @(clk_drive);
        end
        rst_n = 1'b1;
        core_release = cycle;
      end
      begin
        repeat (apb_reset_cycles) begin
          @(pclk_drive);
        end
        presetn = 1'b1;
        apb_release = pclk_cycle;
      end
    join
  end

  // fabric traffic with unknown flit data
  initial begin
    repeat (20) begin
      @(clk_drive);
    end
    forever begin
      @(clk_drive);
      fab_in_valid = $urandom_range(1);
      fab_out_credit = $urandom_range(1);
    end
  end

  initial begin
    wait (core_release >= 0 && apb_release >= 0);

    apb_access(1'b0, ADDRESS_STATUS, 'x, 1'b0);
    apb_access(1'b1, ADDRESS_CLIP_LEVEL, 32'h0000_4000, 1'b0);
    apb_access(1'b1, ADDRESS_TWIDDLE, 32'h7fff_0065, 1'b0);
    apb_access(1'b0, ADDRESS_UNMAPPED, 'x, 1'b1);
    apb_access(1'b1, ADDRESS_START_DELAY, 32'd0, 1'b0);
    apb_access(1'b1, ADDRESS_SYMBOL_NUMBER, 32'd1, 1'b0);

    fork
      send_beats(0, 64);
      begin
        @(clk_drive);
        sym_strobe = 1'b1;
        @(clk_drive);
        sym_strobe = 1'b0;
      end
    join
    apb_access(1'b0, ADDRESS_UNDERRUNS, 'x, 1'b0);
    apb_access(1'b0, ADDRESS_STATUS, 'x, 1'b0);

    // a core reset alone in mid-burst
    fork
      send_beats(1, 300);
      begin
        repeat (100) begin
          @(clk_drive);
        end
        rst_n = 1'b0;
        repeat (core_reset_cycles) begin
          @(clk_drive);
        end
        rst_n = 1'b1;
        core_release = cycle;
      end
    join

    // presetn alone in the access phase of a write
    @(pclk_drive);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = ADDRESS_CLIP_LEVEL;
    apb_pwdata = 32'h0000_1234;
    @(pclk_drive);
    apb_penable = 1'b1;
    presetn = 1'b0;
    @(pclk_drive);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    repeat (apb_reset_cycles - 1) begin
      @(pclk_drive);
    end
    presetn = 1'b1;
    apb_access(1'b0, ADDRESS_CLIP_LEVEL, 'x, 1'b0);

    while (cycle < RUN_CYCLES) begin
      @(clk_drive);
    end
    if (errors == 0) begin
      $display("XCHECK PASS: control outputs known after resets of %0d clk and %0d pclk cycles",
               core_reset_cycles, apb_reset_cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown or wrong control outputs", errors);
    end
    $finish;
  end

endmodule
