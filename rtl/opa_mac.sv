// Multiply-accumulate unit

module opa_mac #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         row_load,
  // Bits 255:240 of a row are reserved and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] row_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         window_load,
  input  logic [179:0] window_data,
  input  logic         window_shift,
  input  logic [11:0]  shift_phase,
  input  logic         element_start,
  input  logic [38:0]  side_in,
  output logic         power_valid,
  output logic [31:0]  power,
  output logic [38:0]  side_out
);

  localparam int TAPS = 15;
  localparam int SLOTS = (TAPS + LANES - 1) / LANES;
  localparam int STAGES = 4;

  logic                        row_clk;
  logic [TAPS-1:0][15:0]       row;
  logic                        window_clk;
  logic                        window_enable;
  logic [TAPS-1:0][11:0]       window;
  logic [LANES-1:0][SLOTS-1:0] slot;
  logic [STAGES-1:0]           first_pipe;
  logic [STAGES-1:0]           last_pipe;
  logic [2*LANES-1:0][31:0]    product_rows;
  logic [31:0]                 lanes_tree_sum;
  logic [31:0]                 lanes_tree_carry;
  logic [31:0]                 lanes_sum;
  logic [31:0]                 lanes_carry;
  logic [31:0]                 lanes_total;
  logic [31:0]                 accumulator;
  logic                        side_start_clk;
  logic [38:0]                 side_start;
  logic                        side_middle_clk;
  logic [38:0]                 side_middle;

  // Load the matrix row
  opa_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= row_data[16*TAPS-1:0];
  end

  // Load or shift the phase window
  assign window_enable = window_load | window_shift;

  opa_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (window_load) begin
      window <= window_data;
    end else begin
      window <= {shift_phase, window[TAPS-1:1]};
    end
  end

  // Step the slot counters
  // Each lane has its own copy of the one-hot slot so that one register drives one lane's operand select. A counter waits in slot 0 between elements.
  for (genvar k = 0; k < LANES; k++) begin : slot_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        slot[k] <= SLOTS'(1);
      end else if (element_start | ~slot[k][0]) begin
        slot[k] <= {slot[k][SLOTS-2:0], slot[k][SLOTS-1]};
      end
    end
  end

  // Track the first and last slot of each element
  always_ff @(posedge clk) begin
    if (reset) begin
      first_pipe <= '0;
      last_pipe <= '0;
      power_valid <= 1'b0;
    end else begin
      first_pipe <= {first_pipe[STAGES-2:0], element_start};
      last_pipe <= {last_pipe[STAGES-2:0], slot[0][SLOTS-1]};
      power_valid <= last_pipe[STAGES-1];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : lane
    localparam int USED = (TAPS - k + LANES - 1) / LANES;

    logic [15:0]              coefficient_next;
    logic [11:0]              phase_next;
    logic [15:0]              coefficient;
    logic [11:0]              phase;
    logic [11:0]              negative;
    logic [11:0][31:0]        partial;
    logic [31:0]              tree_sum;
    logic [31:0]              tree_carry;
    logic [31:0]              product_sum;
    logic [31:0]              product_carry;

    // Select the lane operands
    // In a slot past the lane's last tap only the phase is forced to zero, and the coefficient select of the last tap stays on.
    if (USED == 1) begin : single_tap
      assign coefficient_next = row[k];
    end else begin : several_taps
      always_comb begin
        coefficient_next = {16{|slot[k][SLOTS-1:USED-1]}} & row[(USED-1)*LANES+k];
        for (int e = 0; e < USED - 1; e++) begin
          coefficient_next = coefficient_next | ({16{slot[k][e]}} & row[e*LANES+k]);
        end
      end
    end

    always_comb begin
      phase_next = '0;
      for (int e = 0; e < USED; e++) begin
        phase_next = phase_next | ({12{slot[k][e]}} & window[e*LANES+k]);
      end
    end

    always_ff @(posedge clk) begin
      coefficient <= coefficient_next;
      phase <= phase_next;
    end

    // Form the partial products
    // Each row's sign extension is replaced by its inverted sign bit plus a constant, and the constants sum to 2^32 - 2^27 + 2^15. Bits 31:27 of that go into row 11 and 2^15 is merged into row 0's sign bit.
    // The rows are 32 bits wide so that each lane's sum and carry add up to the product modulo 2^32, and the lanes can be summed before any carry is resolved.
    assign negative = {12{coefficient[15]}} & phase;

    for (genvar i = 0; i < 12; i++) begin : partial_row
      logic [14:0] low_bits;

      assign low_bits = coefficient[14:0] & {15{phase[i]}};

      if (i == 0) begin : first
        assign partial[i] = {15'b0, ~negative[i], negative[i], low_bits};
      end else if (i == 11) begin : last
        assign partial[i] = {5'b11111, ~negative[i], low_bits, 11'b0};
      end else begin : middle
        assign partial[i] = 32'({~negative[i], low_bits}) << i;
      end
    end

    // Reduce the partial products to two rows
    opa_csa_tree #(
      .ROWS  (12),
      .WIDTH (32)
    ) u_product_tree (
      .rows  (partial),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge clk) begin
      product_sum <= tree_sum;
      product_carry <= tree_carry;
    end

    assign product_rows[2*k] = product_sum;
    assign product_rows[2*k+1] = product_carry;
  end

  // Sum the lanes in carry-save form
  opa_csa_tree #(
    .ROWS  (2 * LANES),
    .WIDTH (32)
  ) u_lane_tree (
    .rows  (product_rows),
    .sum   (lanes_tree_sum),
    .carry (lanes_tree_carry)
  );

  always_ff @(posedge clk) begin
    lanes_sum <= lanes_tree_sum;
    lanes_carry <= lanes_tree_carry;
  end

  // Resolve the carries
  always_ff @(posedge clk) begin
    lanes_total <= lanes_sum + lanes_carry;
  end

  // Accumulate the slots of an element
  always_ff @(posedge clk) begin
    if (first_pipe[STAGES-1]) begin
      accumulator <= lanes_total;
    end else begin
      accumulator <= accumulator + lanes_total;
    end
  end

  assign power = accumulator;

  // Carry the side fields beside the element
  // Each register holds an element for E cycles only, so the fields move in two or three hops over the E + 4 cycles.
  opa_clock_gate u_side_start_gate (
    .clk         (clk),
    .enable      (element_start),
    .test_enable (scan_mode),
    .gated_clk   (side_start_clk)
  );

  always_ff @(posedge side_start_clk) begin
    side_start <= side_in;
  end

  opa_clock_gate u_side_middle_gate (
    .clk         (clk),
    .enable      (last_pipe[0]),
    .test_enable (scan_mode),
    .gated_clk   (side_middle_clk)
  );

  always_ff @(posedge side_middle_clk) begin
    side_middle <= side_start;
  end

  if (SLOTS > 3) begin : two_side_stages
    assign side_out = side_middle;
  end else begin : three_side_stages
    logic        side_end_clk;
    logic [38:0] side_end;

    opa_clock_gate u_side_end_gate (
      .clk         (clk),
      .enable      (last_pipe[2]),
      .test_enable (scan_mode),
      .gated_clk   (side_end_clk)
    );

    always_ff @(posedge side_end_clk) begin
      side_end <= side_middle;
    end

    assign side_out = side_end;
  end

endmodule
