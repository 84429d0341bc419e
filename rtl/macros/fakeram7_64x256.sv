// Behavioural model of fakeram7_64x256

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] storage [0:63];

  // Write, or read with one cycle of latency; a write leaves rd_out as it was
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        storage[addr_in] <= wd_in;
      end else begin
        rd_out <= storage[addr_in];
      end
    end
  end

endmodule
