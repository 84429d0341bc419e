// Slice halo exchange

module opa_halo (
  input  logic         clk,
  input  logic         scan_mode,

  input  logic         edge_load,
  input  logic [179:0] edge_phase,
  input  logic         capture,

  input  logic [83:0]  halo_w_in_phase,
  input  logic [83:0]  halo_e_in_phase,
  output logic [83:0]  halo_w_out_phase,
  output logic [83:0]  halo_e_out_phase,

  output logic [179:0] window_data,
  input  logic [3:0]   tail_select,
  output logic [11:0]  tail_phase
);

  logic [179:0] edge_q;
  logic [83:0]  west_q;
  logic [83:0]  east_q;
  logic         edge_clk;
  logic         west_clk;
  logic         east_clk;

  // Hold own edge phases until the next update
  opa_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (edge_load),
    .test_enable (scan_mode),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_q <= edge_phase;
  end

  assign halo_w_out_phase = edge_q[83:0];
  assign halo_e_out_phase = edge_q[179:96];

  // Capture the neighbours' phases at the input pins
  opa_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_mode),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_q <= halo_w_in_phase;
  end

  // Keep a single east register. With starts T apart, the old update shifts
  // in its last east phase in cycle 4 - E after the new seq_start (the last
  // cycle of element 126), before the new phases are captured at the end of
  // cycle 3, so a second bank would never be read.
  opa_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_mode),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_q <= halo_e_in_phase;
  end

  // Assemble element 0's window: west 121..127, then own 0..7
  assign window_data = {edge_q[95:0], west_q};

  // Select phases 121 to 134 for the last elements' shifts
  logic [11:0] tail [14];

  for (genvar k = 0; k < 7; k++) begin : g_tail
    assign tail[k] = edge_q[96 + 12*k +: 12];
    assign tail[7+k] = east_q[12*k +: 12];
  end

  assign tail_phase = tail[tail_select];

endmodule
