// Steering command port

module opa_cmd_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        early_reset_n,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  input  logic        ready_allowed,
  output logic        command_taken,
  output logic [31:0] command_data
);

  // Register the handshake at the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_taken <= 1'b0;
    end else begin
      command_taken <= cmd_valid & cmd_ready;
    end
  end

  // Register the command data
  always_ff @(posedge clk) begin
    command_data <= cmd_data;
  end

  // Close ready in the acceptance cycle and reopen it on the sequencer's
  // permission, so that it is low from the acceptance edge on. Clear it as
  // soon as the core reset falls, so that no handshake completes at an edge
  // after the fall while the internal reset is still on its way, and hold it
  // low with the internal reset until the sequencer permits it again.
  always_ff @(posedge clk or negedge early_reset_n) begin
    if (!early_reset_n) begin
      cmd_ready <= 1'b0;
    end else if (!reset_n) begin
      cmd_ready <= 1'b0;
    end else if (cmd_ready) begin
      cmd_ready <= ~cmd_valid;
    end else begin
      cmd_ready <= ready_allowed;
    end
  end

endmodule
