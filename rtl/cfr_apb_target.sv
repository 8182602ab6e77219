module cfr_apb_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [9:0]  request_word,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_data,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   capture;
  logic   capture_clk;
  logic   response_clk;

  cfr_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = (state == IDLE) & request_sync;
  assign access = (state == ACCESS);

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          acknowledge <= 1'b1;
          state <= ACKNOWLEDGE;
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields, stable in pclk since the request rose
  cfr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_word <= request_word;
    access_write <= request_write;
    access_data <= request_data;
  end

  // no reset on the response, so that a core reset cannot change it while pclk samples it
  // after an acknowledge that it has already seen
  cfr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
    response_error <= read_error;
  end

endmodule
