// Host access bridge between hclk and core_clk

module opa_access_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        access_wait,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        core_running,
  output logic        answer_ok,
  output logic        answer_error,
  output logic [31:0] answer_rdata,
  input  logic        core_clk,
  input  logic        core_reset_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    BUSY,
    ANSWER
  } core_state_t;

  logic        host_clear;
  logic        request;
  logic        ack_seen;
  logic        core_clear;
  logic        ack;
  logic        request_seen;
  core_state_t core_state;

  // Host half

  assign host_clear = ~hresetn;

  // Start from ack high after hresetn, so that a late answer to an
  // abandoned access cannot pass for the answer to the next one
  opa_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (hclk),
    .clear    (host_clear),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  // Watch the core reset; hresetn does not clear this view, so that a
  // transfer right after hresetn is not refused
  opa_sync u_core_status_sync (
    .clk      (hclk),
    .clear    (1'b0),
    .async_in (core_reset_n),
    .sync_out (core_running)
  );

  // End the access on the answer, or with an error while the core is in reset
  assign answer_ok = access_wait & core_running & request & ack_seen;
  assign answer_error = access_wait & ~core_running;

  // Raise the request once ack is low, drop it on the answer or a core reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (request) begin
      request <= core_running & ~ack_seen;
    end else begin
      request <= access_wait & core_running & ~ack_seen;
    end
  end

  // Core half

  assign core_clear = ~core_reset_n;

  // Start from request high after a core reset, so that a request left
  // over from before the reset is not taken as a new one
  opa_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (core_clk),
    .clear    (core_clear),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Take a request once it has been low, answer it and wait for it to drop.
  // Ack also rises while an abandoned request is still being carried out,
  // so the host half does not start the next one until it has finished.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_state <= WAIT_LOW;
      ack <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      case (core_state)
        WAIT_LOW: begin
          if (!request_seen) begin
            core_state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            core_state <= BUSY;
            request_valid <= 1'b1;
          end
        end
        BUSY: begin
          if (response_valid) begin
            core_state <= ANSWER;
          end
          if (response_valid | ~request_seen) begin
            ack <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            core_state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the request fields, which the host half holds while request is high
  always_ff @(posedge core_clk) begin
    if ((core_state == IDLE) & request_seen) begin
      request_write <= access_write;
      request_address <= access_address;
      request_wdata <= access_wdata;
    end
  end

  // Return the read data, which the fabric holds while ack is high
  assign answer_rdata = response_rdata;

endmodule
