// ----------------------------------------------------------------
// carry_save_sum.sv  Sum of several operands by carry-save tree
// ----------------------------------------------------------------

module carry_save_sum #(
  parameter int COUNT = 3,
  parameter int WIDTH = 16
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operands,
  input  logic                        carry_in,
  output logic [WIDTH-1:0]            sum
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = COUNT;
    for (int l = 0; l < levels; l++) begin
      if (rows > 2) begin
        rows = rows - rows / 3;
      end
    end
    return rows;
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

  logic [LEVELS:0][COUNT-1:0][WIDTH-1:0] rows;

  assign rows[0] = operands;

  // Each level turns every group of three rows into a sum and a carry row
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN     = rows_after(l);
    localparam int GROUPS = IN / 3;
    localparam int OUT    = rows_after(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = rows[l][3*g];
      assign y = rows[l][3*g+1];
      assign z = rows[l][3*g+2];

      assign rows[l+1][2*g]   = x ^ y ^ z;
      assign rows[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar r = 3*GROUPS; r < IN; r++) begin : g_pass
      assign rows[l+1][r - GROUPS] = rows[l][r];
    end

    for (genvar r = OUT; r < COUNT; r++) begin : g_empty
      assign rows[l+1][r] = '0;
    end
  end

  // Final carry-propagate add
  if (COUNT > 1) begin : g_add
    assign sum = rows[LEVELS][0] + rows[LEVELS][1] + WIDTH'(carry_in);
  end else begin : g_single
    assign sum = rows[LEVELS][0] + WIDTH'(carry_in);
  end

endmodule
