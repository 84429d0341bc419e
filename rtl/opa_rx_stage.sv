// Receive pass-through stage

module opa_rx_stage (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic data_clk;

  // Clock the data only with a sample
  opa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_mode),
    .gated_clk   (data_clk)
  );

  // Pass the valid on the free clock, without reset
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  // Hold the last valid sample
  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
