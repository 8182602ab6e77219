module cfr_input_distributor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pc_valid,
  input  logic        pc_first,
  input  logic [63:0] pc_data,
  input  logic [2:0]  pc_antenna,
  output logic [7:0]  pc_ready,

  input  logic [7:0]  slice_ready,

  output logic [7:0]  trunk_valid,
  output logic        trunk_first,
  output logic [63:0] trunk_data
);

  localparam logic [9:0] LAST_BEAT = 10'd1023;

  logic [7:0]  transfer;
  logic [7:0]  transfer_q;
  logic        first_q;
  logic [63:0] data_q;

  // pc_ready is a register, so the precoder sees no path from its own outputs
  for (genvar antenna = 0; antenna < 8; antenna++) begin : g_antenna
    assign transfer[antenna] = pc_valid & pc_ready[antenna] & (pc_antenna == 3'(antenna));
  end

  // west pin registers
  always_ff @(posedge clk) begin
    transfer_q <= transfer;
    first_q <= pc_first;
    data_q <= pc_data;
  end

  // beat count and ready of each antenna
  for (genvar antenna = 0; antenna < 8; antenna++) begin : g_count
    logic [9:0] count;
    logic [9:0] count_next;
    logic       last_ahead;

    // count holds the beats of the symbol up to the pin register, 0 when no symbol is loading
    always_comb begin
      if (first_q) begin
        count_next = 10'd1;
      end else if ((count == 10'd0) | (count == LAST_BEAT)) begin
        count_next = 10'd0;
      end else begin
        count_next = count + 10'd1;
      end
    end

    cfr_gated_register #(
      .WIDTH       (10),
      .RESET_VALUE (10'd0)
    ) u_count (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (transfer_q[antenna]),
      .d       (count_next),
      .q       (count)
    );

    // the transfer in this cycle, if any, is beat 1,024
    assign last_ahead = transfer_q[antenna] ? (~first_q & (count == LAST_BEAT - 10'd1)) : (count == LAST_BEAT);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pc_ready[antenna] <= 1'b0;
      end else if (pc_ready[antenna]) begin
        pc_ready[antenna] <= ~(transfer[antenna] & ~pc_first & last_ahead);
      end else begin
        pc_ready[antenna] <= slice_ready[antenna];
      end
    end
  end

  // first trunk stage, a quarter of the way along the spine
  always_ff @(posedge clk) begin
    trunk_valid <= transfer_q;
    trunk_first <= first_q;
    trunk_data <= data_q;
  end

endmodule
