module cfr_sample_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [8:0]   request_word,
  input  logic [127:0] request_data,
  input  logic         playout_read,
  input  logic [8:0]   playout_word,
  output logic [127:0] read_data
);

  logic         select_low;
  logic         select_high;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic         data_clock;

  logic         macro_enable_low;
  logic         macro_enable_high;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] rdata_low;
  logic [127:0] rdata_high;

  logic         return_low;
  logic         return_high;
  logic         return_clock;

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_low <= 1'b0;
      select_high <= 1'b0;
    end else begin
      select_low <= request_valid & ~request_word[8];
      select_high <= request_valid & request_word[8];
    end
  end

  always_ff @(posedge clk) begin
    write_enable <= request_write;
    address <= request_word[7:0];
  end

  cfr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (request_valid & request_write),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= request_data;
  end

  // the playout read port drives the macros without a register, so its data returns two cycles after rd_en
  assign macro_enable_low = playout_read ? ~playout_word[8] : select_low;
  assign macro_enable_high = playout_read ? playout_word[8] : select_high;
  assign macro_write = playout_read ? 1'b0 : write_enable;
  assign macro_address = playout_read ? playout_word[7:0] : address;

  cfr_sram_256x128 u_macro_low (
    .clk   (clk),
    .ce    (macro_enable_low),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (write_data),
    .rdata (rdata_low)
  );

  cfr_sram_256x128 u_macro_high (
    .clk   (clk),
    .ce    (macro_enable_high),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (write_data),
    .rdata (rdata_high)
  );

  // read register beside the macros, loaded only by a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_low <= 1'b0;
      return_high <= 1'b0;
    end else begin
      return_low <= macro_enable_low & ~macro_write;
      return_high <= macro_enable_high & ~macro_write;
    end
  end

  cfr_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_low | return_high),
    .test_enable (scan_en),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge return_clock) begin
    read_data <= return_high ? rdata_high : rdata_low;
  end

endmodule
