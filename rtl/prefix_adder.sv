// ----------------------------------------------------------------
// prefix_adder.sv  Sklansky parallel-prefix adder with carry input
// ----------------------------------------------------------------

module prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0]             half_sum;
  logic [WIDTH-1:0]             carry;
  // The group terms stay nets of their own, since the mapper would
  // otherwise trade the prefix tree for a ripple chain wherever its own
  // estimate of the path is inside the period. The carry out and the
  // propagate terms of the top bits fall away.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic [LEVELS:0][WIDTH-1:0]   generate_span;
  (* keep *) logic [LEVELS-1:0][WIDTH-1:0] propagate_span;
  /* verilator lint_on UNUSEDSIGNAL */

  // Bit generate and propagate, the carry input folded into bit 0
  assign half_sum          = a ^ b;
  assign generate_span[0]  = (a & b) | WIDTH'(half_sum[0] & carry_in);
  assign propagate_span[0] = half_sum;

  // Level l joins each block of 2^l bits to the prefix of the block below
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int LOWER = ((i >> l) << l) - 1;

      if (((i >> l) & 1) == 1) begin : g_combine
        assign generate_span[l+1][i] = generate_span[l][i] | (propagate_span[l][i] & generate_span[l][LOWER]);
      end else begin : g_pass
        assign generate_span[l+1][i] = generate_span[l][i];
      end

      if (l < LEVELS - 1) begin : g_propagate
        if (((i >> l) & 1) == 1) begin : g_combine
          assign propagate_span[l+1][i] = propagate_span[l][i] & propagate_span[l][LOWER];
        end else begin : g_pass
          assign propagate_span[l+1][i] = propagate_span[l][i];
        end
      end
    end
  end

  // Sum
  if (WIDTH > 1) begin : g_carries
    assign carry = {generate_span[LEVELS][WIDTH-2:0], carry_in};
  end else begin : g_carry
    assign carry = carry_in;
  end

  assign sum = half_sum ^ carry;

endmodule
