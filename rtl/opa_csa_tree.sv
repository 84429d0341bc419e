// Carry-save adder tree

module opa_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int IN_ROWS = rows_after(l);
    localparam int OUT_ROWS = rows_after(l + 1);
    localparam int ADDERS = IN_ROWS / 3;

    logic [IN_ROWS-1:0][WIDTH-1:0] in_rows;
    logic [OUT_ROWS-1:0][WIDTH-1:0] out_rows;

    if (l == 0) begin : first
      assign in_rows = rows;
    end else begin : next
      assign in_rows = level[l-1].out_rows;
    end

    // Compress each group of three rows into two
    for (genvar a = 0; a < ADDERS; a++) begin : adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x = in_rows[3*a];
      assign y = in_rows[3*a+1];
      assign z = in_rows[3*a+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign out_rows[2*a] = x ^ y ^ z;
      assign out_rows[2*a+1] = majority << 1;
    end

    // Pass the leftover rows to the next level
    for (genvar r = 0; r < IN_ROWS % 3; r++) begin : pass
      assign out_rows[2*ADDERS+r] = in_rows[3*ADDERS+r];
    end
  end

  assign sum = level[LEVELS-1].out_rows[0];
  assign carry = level[LEVELS-1].out_rows[1];

endmodule
