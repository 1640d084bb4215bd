// ----------------------------------------------------------------
// output_formatter.sv  Soft-symbol normalization, FIFO and output port
// ----------------------------------------------------------------

module output_formatter #(
  parameter int Q = 2,
  localparam int GS_WIDTH = $clog2((2*Q+1)*32768 + 1),
  localparam int U_WIDTH  = $clog2((2*Q+1)*64*(4096+18432*Q) + 36*Q*65536 + 1) + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Combined symbol
  input  logic                    result_valid,
  input  logic [1:0][U_WIDTH-1:0] result_u,
  input  logic [GS_WIDTH-1:0]     result_gs,
  input  logic [9:0]              result_csw,
  input  logic [1:0]              result_layer,
  input  logic                    result_first,
  input  logic                    result_last,

  // Soft-symbol port
  output logic [37:0]             sym_data,
  output logic                    sym_valid,
  input  logic                    sym_ready,

  // Status and credits
  output logic                    symbol_done,
  output logic                    credit_return
);

  localparam int STAGES  = 7;
  localparam int DEPTH   = 32;
  localparam int V_WIDTH = U_WIDTH + 1;

  // ----------------------------------------------------------------
  // Divider pipeline, real part then imaginary part of each carrier
  // ----------------------------------------------------------------

  // |u| * 128 / Gs has 11 quotient bits once |u| < 16 Gs. Stage 0 takes
  // |u| >> 4 as the first remainder, stages 1 to 5 find two quotient bits
  // each and stage 6 the last one.
  typedef struct packed {
    logic [GS_WIDTH-1:0] remainder;
    logic [10:0]         quotient;
    logic [3:0]          low_bits;
    logic                negative;
    logic                clamp;
    logic                zero;
    logic                imaginary;
    logic [GS_WIDTH-1:0] divisor;
    logic [13:0]         tags;
  } divide_state_t;

  logic                      imaginary_next;
  logic [STAGES-1:0]         stage_valid;
  logic [STAGES-1:0]         stage_enable;
  logic [STAGES-1:0]         stage_clk;
  logic [U_WIDTH-1:0]        part;
  logic signed [V_WIDTH-1:0] extended;
  logic signed [V_WIDTH-1:0] bound;
  logic [U_WIDTH-1:0]        magnitude;
  divide_state_t             first_state;
  divide_state_t             state [STAGES];
  // The remainder and divisor of the last stage fall away in synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  divide_state_t             last_state;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imaginary_next <= 1'b0;
      stage_valid    <= '0;
    end else begin
      imaginary_next <= result_valid;
      stage_valid    <= stage_enable;
    end
  end

  assign stage_enable = {stage_valid[STAGES-2:0], result_valid | imaginary_next};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // Stage 0: magnitude, clamp and first remainder
  assign part      = imaginary_next ? result_u[1] : result_u[0];
  assign extended  = V_WIDTH'($signed(part));
  assign bound     = V_WIDTH'({result_gs, 4'b0000});
  assign magnitude = part[U_WIDTH-1] ? -part : part;

  always_comb begin
    first_state.remainder = GS_WIDTH'(magnitude >> 4);
    first_state.quotient  = '0;
    first_state.low_bits  = magnitude[3:0];
    first_state.negative  = part[U_WIDTH-1];
    first_state.clamp     = (extended >= bound) | (extended <= -bound);
    first_state.zero      = result_gs == '0;
    first_state.imaginary = imaginary_next;
    first_state.divisor   = result_gs;
    first_state.tags      = {result_last, result_first, result_layer, result_csw};
  end

  // One restoring step, {quotient bit, remainder}
  function automatic logic [GS_WIDTH:0] divide_step(input logic [GS_WIDTH-1:0] partial, input logic next_bit, input logic [GS_WIDTH-1:0] denominator);
    logic [GS_WIDTH:0] trial;
    trial = {partial, next_bit};
    if (trial >= {1'b0, denominator}) begin
      divide_step = {1'b1, GS_WIDTH'(trial - {1'b0, denominator})};
    end else begin
      divide_step = {1'b0, trial[GS_WIDTH-1:0]};
    end
  endfunction

  for (genvar s = 0; s < STAGES; s++) begin : g_divide
    localparam int HIGH = 12 - 2*s;
    localparam int LOW  = (s < STAGES - 1) ? 11 - 2*s : 0;

    divide_state_t state_q;
    divide_state_t next_state;

    if (s == 0) begin : g_first
      assign next_state = first_state;
    end else begin : g_steps
      divide_state_t     previous;
      logic [GS_WIDTH:0] high_step;
      logic [GS_WIDTH:0] low_step;

      assign previous = state[s-1];

      // The first quotient bit of a stage comes from a carry tree, so
      // that it selects the remainder early and the second step follows
      // the first one's ripple instead of waiting for its last carry.
      if (s < STAGES - 1) begin : g_two
        logic [GS_WIDTH:0]   high_trial;
        logic [GS_WIDTH-1:0] high_difference;
        logic                high_bit;

        assign high_trial      = {previous.remainder, (HIGH >= 7) ? previous.low_bits[(HIGH >= 7) ? HIGH-7 : 0] : 1'b0};
        assign high_difference = GS_WIDTH'(high_trial - {1'b0, previous.divisor});

        prefix_compare #(
          .WIDTH (GS_WIDTH + 1)
        ) u_high (
          .a        (high_trial),
          .b        ({1'b0, previous.divisor}),
          .at_least (high_bit)
        );

        assign high_step = {high_bit, high_bit ? high_difference : high_trial[GS_WIDTH-1:0]};
        assign low_step  = divide_step(high_step[GS_WIDTH-1:0], (LOW >= 7) ? previous.low_bits[(LOW >= 7) ? LOW-7 : 0] : 1'b0, previous.divisor);
      end else begin : g_one
        assign high_step = divide_step(previous.remainder, 1'b0, previous.divisor);
        assign low_step  = high_step;
      end

      always_comb begin
        next_state                = previous;
        next_state.remainder      = low_step[GS_WIDTH-1:0];
        next_state.quotient[HIGH] = high_step[GS_WIDTH];
        if (s < STAGES - 1) begin
          next_state.quotient[LOW] = low_step[GS_WIDTH];
        end
      end
    end

    always_ff @(posedge stage_clk[s]) begin
      state_q <= next_state;
    end

    assign state[s] = state_q;
  end

  // ----------------------------------------------------------------
  // Soft symbol, ahead of the FIFO write
  // ----------------------------------------------------------------

  assign last_state = state[STAGES-1];

  logic [11:0] symbol_part;
  logic [11:0] symbol_re;
  logic        fifo_write;

  always_comb begin
    if (last_state.zero) begin
      symbol_part = 12'd0;
    end else if (last_state.clamp) begin
      symbol_part = last_state.negative ? -12'sd2047 : 12'sd2047;
    end else begin
      symbol_part = last_state.negative ? -{1'b0, last_state.quotient} : {1'b0, last_state.quotient};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-1] && !last_state.imaginary) begin
      symbol_re <= symbol_part;
    end
  end

  assign fifo_write = stage_valid[STAGES-1] & last_state.imaginary;

  // ----------------------------------------------------------------
  // FIFO, one credit an entry
  // ----------------------------------------------------------------

  logic [37:0] entries [DEPTH];
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic        fifo_empty;
  logic        pop;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [37:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (fifo_write & (write_pointer[4:0] == 5'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {last_state.tags, symbol_part, symbol_re};
    end

    assign entries[e] = entry;
  end

  assign fifo_empty = write_pointer == read_pointer;
  assign pop        = ~fifo_empty & (~sym_valid | sym_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data  <= '0;
    end else if (pop) begin
      sym_valid <= 1'b1;
      sym_data  <= entries[read_pointer[4:0]];
    end else if (sym_ready) begin
      sym_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_done   <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      symbol_done   <= sym_valid & sym_ready & sym_data[37];
      credit_return <= pop;
    end
  end

endmodule
