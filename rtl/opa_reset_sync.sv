// Core reset synchronizer

module opa_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic early_reset_n,
  output logic reset_n
);

  logic [1:0] release_stage;
  logic [1:0] hold_stage;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Retime the assertion as well, so that every synchronous reset behind
  // this point starts and ends in the same cycle, wherever core_rst_n falls
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], release_stage[1]};
  end

  // The synchronizer's last stage, low at once when async_reset_n falls, for
  // the few registers that must not wait for the retimed assertion
  assign early_reset_n = release_stage[1];

  assign reset_n = hold_stage[1];

endmodule
