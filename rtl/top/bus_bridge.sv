// Core side of the register access handshake
module bus_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic ahb_up,
  input  logic core_seen,

  // Request from the bus clock domain
  input  logic request,
  input  logic [13:0] hold_address,
  input  logic hold_write,
  input  logic [31:0] hold_wdata,
  output logic core_busy,
  output logic core_ack,
  output logic core_error,
  output logic [31:0] core_rdata,

  // Register file access
  output logic bus_valid,
  output logic bus_write,
  output logic [13:0] bus_address,
  output logic [31:0] bus_wdata,
  input  logic bus_done,
  input  logic bus_error,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKED
  } state_t;

  state_t state;
  logic request_sync;
  logic request_seen;
  logic armed;
  logic capture;
  logic gated_capture_clk;
  logic gated_response_clk;

  sync_2ff u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_sync)
  );

  // Ignore the request while the bus domain is in reset
  assign request_seen = request_sync & ahb_up;

  // Arm only after the request has been seen low since reset, so that a request left
  // high from before a reset of this domain is never acted on. The arming also waits until
  // the bus side has seen that reset (core_seen), since hclk can raise a request after the
  // reset has begun and before it sees it, and answers that request with ERROR.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_seen) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign capture = (state == IDLE) & armed & request_seen;

  // Run the four-phase sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= capture;
      case (state)
        IDLE: begin
          if (capture) begin
            core_busy <= 1'b1;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (bus_done) begin
            core_ack <= 1'b1;
            state <= ACKED;
          end
        end
        ACKED: begin
          if (!request_seen) begin
            core_ack <= 1'b0;
            core_busy <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the held request; it is stable while the request is high
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(gated_capture_clk)
  );

  always_ff @(posedge gated_capture_clk) begin
    if (capture) begin
      bus_address <= hold_address;
      bus_write <= hold_write;
      bus_wdata <= hold_wdata;
    end
  end

  // Hold the response stable while the acknowledge is high
  clock_gate u_response_gate (
    .clk(clk),
    .enable(bus_done),
    .test_enable(scan_en),
    .gated_clk(gated_response_clk)
  );

  always_ff @(posedge gated_response_clk) begin
    if (bus_done) begin
      core_error <= bus_error;
      core_rdata <= bus_rdata;
    end
  end

endmodule
