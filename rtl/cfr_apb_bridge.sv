module cfr_apb_bridge (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        scan_en,
  input  logic        core_reset_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_DROP
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   core_running;
  logic   capture;
  logic   complete;
  logic   capture_clk;

  cfr_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  cfr_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_reset_n),
    .q   (core_running)
  );

  // a new request waits until the previous acknowledge has fallen
  assign capture = (state == IDLE) & apb_psel & ~acknowledge_sync;

  // no completion while the register file is in reset
  assign complete = (state == WAIT_ACK) & acknowledge_sync & core_running;

  // handshake
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (capture) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (complete) begin
            request <= 1'b0;
            apb_pready <= apb_psel & apb_penable;
            state <= WAIT_DROP;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request capture, held until the next request
  cfr_clock_gate u_capture_gate (
    .clk         (pclk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_word <= apb_paddr[11:2];
    request_write <= apb_pwrite;
    request_data <= apb_pwdata;
  end

  // response, sampled after the synchronized acknowledge
  cfr_gated_register #(
    .WIDTH       (33),
    .RESET_VALUE ('0)
  ) u_response (
    .clk     (pclk),
    .rst_n   (preset_n),
    .scan_en (scan_en),
    .load    (complete),
    .d       ({response_error, response_data}),
    .q       ({apb_pslverr, apb_prdata})
  );

endmodule
