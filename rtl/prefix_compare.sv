// ----------------------------------------------------------------
// prefix_compare.sv  Unsigned greater-or-equal by carry tree
// ----------------------------------------------------------------

module prefix_compare #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             at_least
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  // Groups left at a level of the tree
  function automatic int groups(input int level);
    return (WIDTH + (1 << level) - 1) >> level;
  endfunction

  // a >= b is the carry out of a + ~b + 1. The group terms stay nets of
  // their own, so that the mapper keeps the tree and does not fold it
  // into a ripple chain. Entries past the last group repeat the level
  // below and carry no logic.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [LEVELS:0][WIDTH-1:0] generate_group;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] propagate_group;
  /* verilator lint_on UNUSEDSIGNAL */

  // Bit terms, the carry input of one folded into bit 0
  assign propagate_group[0] = a | ~b;
  assign generate_group[0]  = {a[WIDTH-1:1] & ~b[WIDTH-1:1], propagate_group[0][0]};

  // Level l+1 joins groups 2j+1 and 2j of level l. The lowest group
  // holds the carry input and needs no propagate term.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar j = 0; j < WIDTH; j++) begin : g_group
      if (2*j + 1 < groups(l)) begin : g_combine
        assign generate_group[l+1][j] = generate_group[l][2*j+1] | (propagate_group[l][2*j+1] & generate_group[l][2*j]);
        if (j == 0) begin : g_lowest
          assign propagate_group[l+1][j] = propagate_group[l][0];
        end else begin : g_upper
          assign propagate_group[l+1][j] = propagate_group[l][2*j+1] & propagate_group[l][2*j];
        end
      end else if (2*j < groups(l)) begin : g_single
        assign generate_group[l+1][j]  = generate_group[l][2*j];
        assign propagate_group[l+1][j] = propagate_group[l][2*j];
      end else begin : g_unused
        assign generate_group[l+1][j]  = generate_group[l][j];
        assign propagate_group[l+1][j] = propagate_group[l][j];
      end
    end
  end

  assign at_least = generate_group[LEVELS][0];

endmodule
