// Power to drive code mapper

module opa_mapper (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,
  input  logic        power_valid,
  input  logic [31:0] power,
  input  logic [38:0] side,
  output logic        drv_valid,
  output logic [15:0] drv_code,
  output logic [6:0]  drv_index
);

  localparam int ROOT_STAGES = 8;
  localparam int PRODUCT_WIDTH = 47;

  typedef struct packed {
    logic [15:0] root;
    logic [16:0] remainder;
  } root_state_t;

  logic [15:0]                    scale;
  logic [15:0][PRODUCT_WIDTH-1:0] scaled_rows;
  logic [PRODUCT_WIDTH-1:0]       tree_sum;
  logic [PRODUCT_WIDTH-1:0]       tree_carry;
  logic                           product_clk;
  logic                           product_valid;
  logic [PRODUCT_WIDTH-1:0]       product_sum;
  logic [PRODUCT_WIDTH-1:0]       product_carry;
  logic [15:0]                    product_ceiling;
  logic [6:0]                     product_index;
  logic                           heat_clk;
  logic                           heat_valid;
  logic [30:0]                    heat;
  logic [ROOT_STAGES-1:0]         root_valid;
  logic                           drive_clk;
  logic [15:0]                    root;
  logic [15:0]                    ceiling;

  // Take two restoring square root digits
  // The trials for the digit pairs 01, 10 and 11 run side by side instead of one after the other. With r the root so far, they subtract 8r + 1, 16r + 4 and 24r + 9 from 16 times the remainder plus the next four radicand bits. Only the sign and the low 17 bits of each trial are read.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic root_state_t root_digits(input root_state_t state, input logic [3:0] bits);
    logic [22:0] extended;
    logic [22:0] one;
    logic [22:0] two;
    logic [22:0] three;
    extended = {2'b00, state.remainder, bits};
    one = extended - {4'b0000, state.root, 3'b001};
    two = extended - {3'b000, state.root, 4'b0100};
    three = extended - {3'b000, state.root, 4'b0000} - {4'b0000, state.root, 3'b000} - 23'd9;
    if (!three[22]) begin
      root_digits.root = {state.root[13:0], 2'd3};
      root_digits.remainder = three[16:0];
    end else if (!two[22]) begin
      root_digits.root = {state.root[13:0], 2'd2};
      root_digits.remainder = two[16:0];
    end else if (!one[22]) begin
      root_digits.root = {state.root[13:0], 2'd1};
      root_digits.remainder = one[16:0];
    end else begin
      root_digits.root = {state.root[13:0], 2'd0};
      root_digits.remainder = extended[16:0];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Step the valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      heat_valid <= 1'b0;
      root_valid <= '0;
      drv_valid <= 1'b0;
    end else begin
      product_valid <= power_valid;
      heat_valid <= product_valid;
      root_valid <= {root_valid[ROOT_STAGES-2:0], heat_valid};
      drv_valid <= root_valid[ROOT_STAGES-1];
    end
  end

  // Clamp and scale
  // A negative power clears the scale instead of the power, which gives the same zero product with 16 gates instead of 31.
  assign scale = side[15:0] & {16{~power[31]}};

  for (genvar j = 0; j < 16; j++) begin : scaled_row
    assign scaled_rows[j] = PRODUCT_WIDTH'(power[30:0] & {31{scale[j]}}) << j;
  end

  opa_csa_tree #(
    .ROWS  (16),
    .WIDTH (PRODUCT_WIDTH)
  ) u_scale_tree (
    .rows  (scaled_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  opa_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_mode),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_sum <= tree_sum;
    product_carry <= tree_carry;
    product_ceiling <= side[31:16];
    product_index <= side[38:32];
  end

  // Finish the product and drop the fraction
  opa_clock_gate u_heat_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_mode),
    .gated_clk   (heat_clk)
  );

  always_ff @(posedge heat_clk) begin
    heat <= 31'((product_sum + product_carry) >> 16);
  end

  // Take the square root, two digits a stage
  for (genvar s = 0; s < ROOT_STAGES; s++) begin : root_stage
    localparam int ROOT_WIDTH = 2 * s + 2;
    localparam int PENDING_WIDTH = 28 - 4 * s;

    logic                     stage_enable;
    logic                     stage_clk;
    root_state_t              state_in;
    logic [PENDING_WIDTH+3:0] radicand_in;
    // The last stage reads only the root.
    /* verilator lint_off UNUSEDSIGNAL */
    root_state_t              state_out;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [ROOT_WIDTH-1:0]    root_q;

    if (s == 0) begin : from_heat
      assign stage_enable = heat_valid;
      assign state_in = '0;
      assign radicand_in = {1'b0, heat};
    end else begin : from_stage
      assign stage_enable = root_valid[s-1];
      assign state_in.root = 16'(root_stage[s-1].root_q);
      assign state_in.remainder = 17'(root_stage[s-1].pending.remainder_q);
      assign radicand_in = root_stage[s-1].pending.radicand_q;
    end

    assign state_out = root_digits(state_in, radicand_in[PENDING_WIDTH+3:PENDING_WIDTH]);

    opa_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_mode),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      root_q <= state_out.root[ROOT_WIDTH-1:0];
    end

    // Keep the remainder and the unused radicand bits
    if (s < ROOT_STAGES - 1) begin : pending
      logic [ROOT_WIDTH:0]      remainder_q;
      logic [PENDING_WIDTH-1:0] radicand_q;

      always_ff @(posedge stage_clk) begin
        remainder_q <= state_out.remainder[ROOT_WIDTH:0];
        radicand_q <= radicand_in[PENDING_WIDTH-1:0];
      end
    end

    // Carry the ceiling and index
    // They move only in every second stage, since elements arrive at least two cycles apart and each register holds its element that long.
    if (s % 2 == 0) begin : fields
      logic [15:0] ceiling_q;
      logic [6:0]  index_q;

      if (s == 0) begin : from_product
        always_ff @(posedge stage_clk) begin
          ceiling_q <= product_ceiling;
          index_q <= product_index;
        end
      end else begin : from_stage
        always_ff @(posedge stage_clk) begin
          ceiling_q <= root_stage[s-2].fields.ceiling_q;
          index_q <= root_stage[s-2].fields.index_q;
        end
      end
    end
  end

  // Cap the root at the ceiling
  assign root = root_stage[ROOT_STAGES-1].root_q;
  assign ceiling = root_stage[ROOT_STAGES-2].fields.ceiling_q;

  opa_clock_gate u_drive_gate (
    .clk         (clk),
    .enable      (root_valid[ROOT_STAGES-1]),
    .test_enable (scan_mode),
    .gated_clk   (drive_clk)
  );

  always_ff @(posedge drive_clk) begin
    if (root < ceiling) begin
      drv_code <= root;
    end else begin
      drv_code <= ceiling;
    end
    drv_index <= root_stage[ROOT_STAGES-2].fields.index_q;
  end

endmodule
