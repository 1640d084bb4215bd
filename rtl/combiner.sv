// ----------------------------------------------------------------
// combiner.sv  Maximum-ratio combiner with interference removal
// ----------------------------------------------------------------

module combiner #(
  parameter int Q = 2,
  localparam int CS_WIDTH = $clog2(Q*65536 + 1) + 1,
  localparam int GS_WIDTH = $clog2((2*Q+1)*32768 + 1),
  localparam int U_WIDTH  = $clog2((2*Q+1)*64*(4096+18432*Q) + 36*Q*65536 + 1) + 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Window contents
  input  logic [4*Q:0][2*Q:0][19:0] window_coefficients,
  input  logic [2*Q-1:0][2*Q-1:0][29:0] window_products,
  input  logic [2*Q:0][23:0]        window_bins,

  // Issued carrier
  input  logic                      issue_valid,
  input  logic [11:0]               issue_index,
  input  logic [1:0]                issue_pass,
  input  logic [1:0]                issue_type,
  input  logic [1:0]                issue_modulation,
  input  logic [1:0]                issue_layer,
  input  logic                      issue_first,
  input  logic                      issue_last,

  // Fed-back decisions
  input  logic [7:0]                feedback_level,
  input  logic [2:0]                feedback_index,
  input  logic                      feedback_write,

  // Coupling and gain
  output logic                      coupling_valid,
  output logic [1:0][CS_WIDTH-1:0]  coupling_c1s,
  output logic [GS_WIDTH-1:0]       coupling_gs,
  output logic [9:0]                coupling_csw,
  output logic [11:0]               coupling_index,
  output logic [1:0]                coupling_pass,
  output logic [1:0]                coupling_type,
  output logic [1:0]                coupling_modulation,
  output logic [1:0]                coupling_layer,
  output logic                      coupling_first,
  output logic                      coupling_last,

  // Combined symbol ahead of the newest decision
  output logic                      combined_valid,
  output logic [1:0][U_WIDTH-1:0]   combined_w
);

  localparam int TAPS      = 2*Q + 1;
  localparam int CENTER    = 2*Q;
  localparam int LATE      = (Q > 1) ? 2*Q - 2 : 0;
  localparam int R_WIDTH   = $clog2(4096 + 18432*Q + 1) + 1;
  localparam int Z_WIDTH   = $clog2(TAPS*1024*(4096 + 18432*Q) + 1) + 1;
  localparam int P_WIDTH   = R_WIDTH + 10;
  localparam int C_WIDTH   = CS_WIDTH + 4;
  localparam int G_WIDTH   = GS_WIDTH + 4;
  localparam int T_WIDTH   = CS_WIDTH + 4;
  localparam int M_WIDTH   = CS_WIDTH + 5;
  localparam int S_WIDTH   = Z_WIDTH + 1;
  localparam int TAG_WIDTH = 22;

  // ----------------------------------------------------------------
  // Functions
  // ----------------------------------------------------------------

  // Coefficient part times a level part. A level code is a sign and a
  // magnitude index for 0, 1, 2, 3, 5, 6, 7 and 9.
  function automatic logic signed [13:0] level_product(input logic signed [9:0] coefficient, input logic [3:0] level);
    logic signed [13:0] value;
    logic signed [13:0] left;
    logic signed [13:0] right;
    logic               subtract;
    logic signed [13:0] magnitude;
    value    = 14'(coefficient);
    left     = '0;
    right    = '0;
    subtract = 1'b0;
    case (level[2:0])
      3'd1: left = value;
      3'd2: left = value <<< 1;
      3'd3: begin
        left  = value <<< 1;
        right = value;
      end
      3'd4: begin
        left  = value <<< 2;
        right = value;
      end
      3'd5: begin
        left  = value <<< 2;
        right = value <<< 1;
      end
      3'd6: begin
        left     = value <<< 3;
        right    = value;
        subtract = 1'b1;
      end
      3'd7: begin
        left  = value <<< 3;
        right = value;
      end
      default: left = '0;
    endcase
    magnitude = subtract ? left - right : left + right;
    level_product = level[3] ? -magnitude : magnitude;
  endfunction

  // Complex coefficient times a complex level, {im, re}
  function automatic logic [29:0] complex_level_product(input logic [19:0] coefficient, input logic [7:0] level);
    logic signed [14:0] product_re;
    logic signed [14:0] product_im;
    product_re = 15'(level_product(coefficient[9:0], level[3:0])) - 15'(level_product(coefficient[19:10], level[7:4]));
    product_im = 15'(level_product(coefficient[9:0], level[7:4])) + 15'(level_product(coefficient[19:10], level[3:0]));
    complex_level_product = {product_im, product_re};
  endfunction

  // Coupling part times a level magnitude, from the odd multiples
  function automatic logic [T_WIDTH-1:0] coupling_magnitude(input logic [4:0][T_WIDTH-1:0] multiples, input logic [2:0] index);
    case (index)
      3'd1:    coupling_magnitude = multiples[0];
      3'd2:    coupling_magnitude = multiples[0] << 1;
      3'd3:    coupling_magnitude = multiples[1];
      3'd4:    coupling_magnitude = multiples[2];
      3'd5:    coupling_magnitude = multiples[1] << 1;
      3'd6:    coupling_magnitude = multiples[3];
      3'd7:    coupling_magnitude = multiples[4];
      default: coupling_magnitude = '0;
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Stage clocks, one group per cycle after the issue
  // ----------------------------------------------------------------

  logic [7:0] stage_valid;
  logic [6:0] stage_clk;

  assign stage_valid[0] = issue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid[7:1] <= '0;
    end else begin
      stage_valid[7:1] <= stage_valid[6:0];
    end
  end

  for (genvar s = 0; s < 7; s++) begin : g_stage_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // ----------------------------------------------------------------
  // Carrier tags
  // ----------------------------------------------------------------

  logic [TAG_WIDTH-1:0] tags_early;
  logic [TAG_WIDTH-1:0] tags_late;
  logic [11:0]          late_index;

  always_ff @(posedge stage_clk[1]) begin
    tags_early <= {issue_index, issue_pass, issue_type, issue_modulation, issue_layer, issue_first, issue_last};
  end

  always_ff @(posedge stage_clk[3]) begin
    tags_late <= tags_early;
  end

  assign late_index = tags_late[TAG_WIDTH-1 -: 12];

  // ----------------------------------------------------------------
  // Decisions of this pass by carrier index
  // ----------------------------------------------------------------

  logic [7:0] decision_file [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        decision_file[i] <= '0;
      end
    end else if (feedback_write) begin
      decision_file[feedback_index] <= feedback_level;
    end
  end

  // ----------------------------------------------------------------
  // Coupling coefficients and gain, cycles 0 to 2
  // ----------------------------------------------------------------

  localparam int C1_UNITS   = 2*Q;
  localparam int C2_UNITS   = 2*Q - 1;
  localparam int GAIN_UNITS = Q + 1;

  logic signed [19:0] c1_first  [2*C1_UNITS];
  logic signed [19:0] c1_second [2*C1_UNITS];
  logic signed [19:0] c2_first  [2*C2_UNITS];
  logic signed [19:0] c2_second [2*C2_UNITS];
  logic        [18:0] squares   [4*Q+2];

  // conj(a) * b: a.re b.re and a.im b.im first, a.re b.im and a.im b.re
  // second. Each product is kept alone and the sums follow in cycle 2.
  for (genvar u = 0; u < C1_UNITS + C2_UNITS; u++) begin : g_coupling_unit
    localparam int DISTANCE = (u < C1_UNITS) ? 1 : 2;
    localparam int TAP      = (u < C1_UNITS) ? u : u - C1_UNITS;

    logic               select_one;
    logic               select_two;
    logic signed [9:0]  own_re;
    logic signed [9:0]  own_im;
    logic signed [9:0]  lower_re;
    logic signed [9:0]  lower_im;
    logic signed [9:0]  operand_one;
    logic signed [9:0]  operand_two;
    logic signed [19:0] product_one;
    logic signed [19:0] product_two;
    logic signed [19:0] first_one;
    logic signed [19:0] first_two;
    logic signed [19:0] second_one;
    logic signed [19:0] second_two;

    // Each multiplier has its own select next to it. The feedback term,
    // idle while carriers are two cycles apart, keeps synthesis from
    // merging the copies into one net with a buffer tree.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_one <= 1'b0;
        select_two <= 1'b0;
      end else begin
        select_one <= stage_valid[0] & ~select_one;
        select_two <= stage_valid[0] & ~select_two;
      end
    end

    assign own_re   = window_coefficients[CENTER][TAP][9:0];
    assign own_im   = window_coefficients[CENTER][TAP][19:10];
    assign lower_re = window_coefficients[CENTER-DISTANCE][TAP+DISTANCE][9:0];
    assign lower_im = window_coefficients[CENTER-DISTANCE][TAP+DISTANCE][19:10];

    assign operand_one = select_one ? lower_im : lower_re;
    assign operand_two = select_two ? lower_re : lower_im;
    assign product_one = own_re * operand_one;
    assign product_two = own_im * operand_two;

    always_ff @(posedge stage_clk[0]) begin
      first_one <= product_one;
      first_two <= product_two;
    end

    always_ff @(posedge stage_clk[1]) begin
      second_one <= product_one;
      second_two <= product_two;
    end

    if (u < C1_UNITS) begin : g_c1
      assign c1_first[2*TAP]    = first_one;
      assign c1_first[2*TAP+1]  = first_two;
      assign c1_second[2*TAP]   = second_one;
      assign c1_second[2*TAP+1] = second_two;
    end else begin : g_c2
      assign c2_first[2*TAP]    = first_one;
      assign c2_first[2*TAP+1]  = first_two;
      assign c2_second[2*TAP]   = second_one;
      assign c2_second[2*TAP+1] = second_two;
    end
  end

  // |a|^2 of tap 2g first and tap 2g+1 second, each part squared alone
  for (genvar g = 0; g < GAIN_UNITS; g++) begin : g_gain_unit
    localparam int SECOND_TAP = (g < Q) ? 2*g + 1 : 2*g;

    logic               select_re;
    logic               select_im;
    logic signed [9:0]  part_re;
    logic signed [9:0]  part_im;
    logic        [18:0] square_re;
    logic        [18:0] square_im;
    logic        [18:0] first_re;
    logic        [18:0] first_im;

    // Own selects, as in the coupling units
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_re <= 1'b0;
        select_im <= 1'b0;
      end else begin
        select_re <= stage_valid[0] & ~select_re;
        select_im <= stage_valid[0] & ~select_im;
      end
    end

    assign part_re   = select_re ? window_coefficients[CENTER][SECOND_TAP][9:0] : window_coefficients[CENTER][2*g][9:0];
    assign part_im   = select_im ? window_coefficients[CENTER][SECOND_TAP][19:10] : window_coefficients[CENTER][2*g][19:10];
    assign square_re = 19'(part_re * part_re);
    assign square_im = 19'(part_im * part_im);

    always_ff @(posedge stage_clk[0]) begin
      first_re <= square_re;
      first_im <= square_im;
    end

    assign squares[4*g]   = first_re;
    assign squares[4*g+1] = first_im;

    if (g < Q) begin : g_second
      logic [18:0] second_re;
      logic [18:0] second_im;

      always_ff @(posedge stage_clk[1]) begin
        second_re <= square_re;
        second_im <= square_im;
      end

      assign squares[4*g+2] = second_re;
      assign squares[4*g+3] = second_im;
    end
  end

  // Sums and scaling, cycle 2
  // The low bits fall away in the floor shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic [C_WIDTH-1:0]         c1_re;
  logic [C_WIDTH-1:0]         c1_im;
  logic [C_WIDTH-1:0]         c2_re;
  logic [C_WIDTH-1:0]         c2_im;
  logic [G_WIDTH-1:0]         gain;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [CS_WIDTH-1:0] c1s_re;
  logic signed [CS_WIDTH-1:0] c1s_im;
  logic signed [CS_WIDTH-1:0] c2s_re;
  logic signed [CS_WIDTH-1:0] c2s_im;
  logic        [GS_WIDTH-1:0] gain_scaled;

  // re adds both products of a unit, im subtracts the second
  always_comb begin
    c1_re = '0;
    c1_im = '0;
    for (int i = 0; i < C1_UNITS; i++) begin
      c1_re = c1_re + C_WIDTH'(c1_first[2*i]) + C_WIDTH'(c1_first[2*i+1]);
      c1_im = c1_im + C_WIDTH'(c1_second[2*i]) - C_WIDTH'(c1_second[2*i+1]);
    end
    c2_re = '0;
    c2_im = '0;
    for (int i = 0; i < C2_UNITS; i++) begin
      c2_re = c2_re + C_WIDTH'(c2_first[2*i]) + C_WIDTH'(c2_first[2*i+1]);
      c2_im = c2_im + C_WIDTH'(c2_second[2*i]) - C_WIDTH'(c2_second[2*i+1]);
    end
    gain = '0;
    for (int i = 0; i < 4*Q + 2; i++) begin
      gain = gain + G_WIDTH'(squares[i]);
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    c1s_re      <= c1_re[C_WIDTH-1:4];
    c1s_im      <= c1_im[C_WIDTH-1:4];
    c2s_re      <= c2_re[C_WIDTH-1:4];
    c2s_im      <= c2_im[C_WIDTH-1:4];
    gain_scaled <= gain[G_WIDTH-1:4];
  end

  // Odd multiples of C2s, cycle 3
  logic [4:0][T_WIDTH-1:0] c2s_multiples_re;
  logic [4:0][T_WIDTH-1:0] c2s_multiples_im;

  function automatic logic [4:0][T_WIDTH-1:0] odd_multiples(input logic signed [CS_WIDTH-1:0] value);
    logic signed [T_WIDTH-1:0] single;
    single        = T_WIDTH'(value);
    odd_multiples = {(single <<< 3) + single, (single <<< 3) - single, (single <<< 2) + single, (single <<< 1) + single, single};
  endfunction

  always_ff @(posedge stage_clk[3]) begin
    c2s_multiples_re <= odd_multiples(c2s_re);
    c2s_multiples_im <= odd_multiples(c2s_im);
  end

  // Coupling group to the slicer, cycle 4
  always_ff @(posedge stage_clk[4]) begin
    coupling_c1s[0]     <= c1s_re;
    coupling_c1s[1]     <= c1s_im;
    coupling_gs         <= gain_scaled;
    coupling_csw        <= (gain_scaled[GS_WIDTH-1:6] > (GS_WIDTH-6)'(1023)) ? 10'd1023 : gain_scaled[15:6];
    coupling_index      <= tags_late[21:10];
    coupling_pass       <= tags_late[9:8];
    coupling_type       <= tags_late[7:6];
    coupling_modulation <= tags_late[5:4];
    coupling_layer      <= tags_late[3:2];
    coupling_first      <= tags_late[1];
    coupling_last       <= tags_late[0];
  end

  assign coupling_valid = stage_valid[5];

  // ----------------------------------------------------------------
  // Rebuilt interference from the higher neighbours, cycle 1
  // ----------------------------------------------------------------

  logic signed [R_WIDTH-1:0] residual_sum_re [TAPS];
  logic signed [R_WIDTH-1:0] residual_sum_im [TAPS];
  logic        [19:0]        own_coefficient [TAPS];

  // Bin b is bin k+b-Q. Window position p holds carrier k+p-2Q, and the
  // product of position 2Q+1+q with its tap b-1-q falls into bin b.
  for (genvar b = 0; b < TAPS; b++) begin : g_bin
    logic signed [14:0]        higher_re [2*Q];
    logic signed [14:0]        higher_im [2*Q];
    logic signed [R_WIDTH-1:0] sum_re;
    logic signed [R_WIDTH-1:0] sum_im;

    for (genvar q = 0; q < 2*Q; q++) begin : g_term
      if (q < b) begin : g_used
        assign higher_re[q] = window_products[q][b-1-q][14:0];
        assign higher_im[q] = window_products[q][b-1-q][29:15];
      end else begin : g_unused
        assign higher_re[q] = '0;
        assign higher_im[q] = '0;
      end
    end

    always_comb begin
      sum_re = R_WIDTH'($signed(window_bins[b][11:0])) <<< 1;
      sum_im = R_WIDTH'($signed(window_bins[b][23:12])) <<< 1;
      for (int q = 0; q < 2*Q; q++) begin
        sum_re = sum_re - R_WIDTH'(higher_re[q]);
        sum_im = sum_im - R_WIDTH'(higher_im[q]);
      end
    end

    assign residual_sum_re[b] = sum_re;
    assign residual_sum_im[b] = sum_im;

    always_ff @(posedge stage_clk[1]) begin
      own_coefficient[b] <= window_coefficients[CENTER][b];
    end
  end

  // ----------------------------------------------------------------
  // Products with the bins that hold no decision of this pass
  // ----------------------------------------------------------------

  logic                      swap_early_clk;
  logic signed [Z_WIDTH-1:0] early_re;
  logic signed [Z_WIDTH-1:0] early_im;
  logic signed [P_WIDTH-1:0] early_first  [2*(TAPS-LATE)];
  logic signed [P_WIDTH-1:0] early_second [2*(TAPS-LATE)];

  clock_gate u_swap_early_gate (
    .clk       (clk),
    .enable    (stage_valid[1] | stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (swap_early_clk)
  );

  // a.re r.re and a.im r.im in cycle 2, a.re r.im and a.im r.re in cycle
  // 3. The residual parts trade places between the two cycles, so that
  // no select lies ahead of the multipliers.
  for (genvar b = LATE; b < TAPS; b++) begin : g_early
    logic signed [9:0]         coefficient_re;
    logic signed [9:0]         coefficient_im;
    logic signed [R_WIDTH-1:0] operand_a;
    logic signed [R_WIDTH-1:0] operand_b;
    logic signed [P_WIDTH-1:0] product_a;
    logic signed [P_WIDTH-1:0] product_b;
    logic signed [P_WIDTH-1:0] first_a;
    logic signed [P_WIDTH-1:0] first_b;
    logic signed [P_WIDTH-1:0] second_a;
    logic signed [P_WIDTH-1:0] second_b;

    always_ff @(posedge swap_early_clk) begin
      if (stage_valid[2]) begin
        operand_a <= operand_b;
        operand_b <= operand_a;
      end else begin
        operand_a <= residual_sum_re[b];
        operand_b <= residual_sum_im[b];
      end
    end

    assign coefficient_re = own_coefficient[b][9:0];
    assign coefficient_im = own_coefficient[b][19:10];
    assign product_a      = coefficient_re * operand_a;
    assign product_b      = coefficient_im * operand_b;

    always_ff @(posedge stage_clk[2]) begin
      first_a <= product_a;
      first_b <= product_b;
    end

    always_ff @(posedge stage_clk[3]) begin
      second_a <= product_a;
      second_b <= product_b;
    end

    assign early_first[2*(b-LATE)]    = first_a;
    assign early_first[2*(b-LATE)+1]  = first_b;
    assign early_second[2*(b-LATE)]   = second_a;
    assign early_second[2*(b-LATE)+1] = second_b;
  end

  // Partial Z, cycle 4
  logic signed [Z_WIDTH-1:0] early_sum_re;
  logic signed [Z_WIDTH-1:0] early_sum_im;

  always_comb begin
    early_sum_re = '0;
    early_sum_im = '0;
    for (int i = 0; i < TAPS - LATE; i++) begin
      early_sum_re = early_sum_re + Z_WIDTH'(early_first[2*i]) + Z_WIDTH'(early_first[2*i+1]);
      early_sum_im = early_sum_im + Z_WIDTH'(early_second[2*i]) - Z_WIDTH'(early_second[2*i+1]);
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    early_re <= early_sum_re;
    early_im <= early_sum_im;
  end

  // ----------------------------------------------------------------
  // Bins that hold decisions of this pass
  // ----------------------------------------------------------------

  logic signed [S_WIDTH-1:0] late_re;
  logic signed [S_WIDTH-1:0] late_im;

  if (LATE > 0) begin : g_late
    logic                      recent_clk;
    logic [11:0]               early_index;
    logic signed [R_WIDTH-1:0] residual_re  [LATE];
    logic signed [R_WIDTH-1:0] residual_im  [LATE];
    logic signed [R_WIDTH-1:0] older_re     [LATE];
    logic signed [R_WIDTH-1:0] older_im     [LATE];
    logic signed [R_WIDTH-1:0] recent_a     [LATE];
    logic signed [R_WIDTH-1:0] recent_b     [LATE];
    logic        [19:0]        late_coefficient [LATE];
    logic signed [P_WIDTH-1:0] late_first_a  [LATE];
    logic signed [P_WIDTH-1:0] late_first_b  [LATE];
    logic signed [P_WIDTH-1:0] late_second_a [LATE];
    logic signed [P_WIDTH-1:0] late_second_b [LATE];

    assign early_index = tags_early[TAG_WIDTH-1 -: 12];

    clock_gate u_recent_gate (
      .clk       (clk),
      .enable    (stage_valid[3] | stage_valid[4]),
      .scan_en   (scan_en),
      .gated_clk (recent_clk)
    );

    // Fed-back levels of carriers k-2Q .. k-3. The newest decision is
    // taken from the slicer before it reaches the file.
    logic [2:0] lower_index [LATE];
    logic [7:0] lower_level [LATE];

    for (genvar p = 0; p < LATE; p++) begin : g_lookup
      assign lower_index[p] = 3'(early_index + 12'(p) - 12'(2*Q));
      assign lower_level[p] = (lower_index[p] == feedback_index) ? feedback_level : decision_file[lower_index[p]];
    end

    for (genvar b = 0; b < LATE; b++) begin : g_bin
      // Coefficients of the lower neighbours k-2Q+p, p = b .. 2Q-3
      logic [19:0]               lower_coefficient [LATE];
      logic signed [R_WIDTH-1:0] older_sum_re;
      logic signed [R_WIDTH-1:0] older_sum_im;
      logic [29:0]               recent_term;

      for (genvar p = 0; p < LATE; p++) begin : g_lower
        if (p >= b) begin : g_used
          always_ff @(posedge stage_clk[1]) begin
            lower_coefficient[p] <= window_coefficients[p][b+2*Q-p];
          end
        end else begin : g_unused
          assign lower_coefficient[p] = '0;
        end
      end

      always_ff @(posedge stage_clk[1]) begin
        residual_re[b] <= residual_sum_re[b];
        residual_im[b] <= residual_sum_im[b];
      end

      // Cycle 2, carriers k-2Q .. k-4
      always_comb begin
        logic [29:0] term;
        older_sum_re = residual_re[b];
        older_sum_im = residual_im[b];
        for (int p = 0; p < LATE - 1; p++) begin
          if (p >= b) begin
            term         = complex_level_product(lower_coefficient[p], lower_level[p]);
            older_sum_re = older_sum_re - R_WIDTH'($signed(term[14:0]));
            older_sum_im = older_sum_im - R_WIDTH'($signed(term[29:15]));
          end
        end
      end

      always_ff @(posedge stage_clk[2]) begin
        older_re[b] <= older_sum_re;
        older_im[b] <= older_sum_im;
      end

      // Cycle 3, carrier k-3. The parts trade places in cycle 4.
      assign recent_term = complex_level_product(lower_coefficient[LATE-1], lower_level[LATE-1]);

      always_ff @(posedge recent_clk) begin
        if (stage_valid[4]) begin
          recent_a[b] <= recent_b[b];
          recent_b[b] <= recent_a[b];
        end else begin
          recent_a[b] <= older_re[b] - R_WIDTH'($signed(recent_term[14:0]));
          recent_b[b] <= older_im[b] - R_WIDTH'($signed(recent_term[29:15]));
        end
      end

      always_ff @(posedge stage_clk[3]) begin
        late_coefficient[b] <= own_coefficient[b];
      end

      // Products in cycles 4 and 5
      logic signed [9:0]         coefficient_re;
      logic signed [9:0]         coefficient_im;
      logic signed [P_WIDTH-1:0] product_a;
      logic signed [P_WIDTH-1:0] product_b;

      assign coefficient_re = late_coefficient[b][9:0];
      assign coefficient_im = late_coefficient[b][19:10];
      assign product_a      = coefficient_re * recent_a[b];
      assign product_b      = coefficient_im * recent_b[b];

      always_ff @(posedge stage_clk[4]) begin
        late_first_a[b] <= product_a;
        late_first_b[b] <= product_b;
      end

      always_ff @(posedge stage_clk[5]) begin
        late_second_a[b] <= product_a;
        late_second_b[b] <= product_b;
      end
    end

    always_comb begin
      late_re = '0;
      late_im = '0;
      for (int b = 0; b < LATE; b++) begin
        late_re = late_re + S_WIDTH'(late_first_a[b]) + S_WIDTH'(late_first_b[b]);
        late_im = late_im + S_WIDTH'(late_second_a[b]) - S_WIDTH'(late_second_b[b]);
      end
    end
  end else begin : g_no_late
    assign late_re = '0;
    assign late_im = '0;
  end

  // ----------------------------------------------------------------
  // Second-newest decision, cycle 5
  // ----------------------------------------------------------------

  logic [2:0]              second_index;
  logic [7:0]              second_newest;
  logic                    sign_re;
  logic                    sign_im;
  logic [T_WIDTH-1:0]      magnitude_re_re;
  logic [T_WIDTH-1:0]      magnitude_im_im;
  logic [T_WIDTH-1:0]      magnitude_re_im;
  logic [T_WIDTH-1:0]      magnitude_im_re;
  logic [1:0][M_WIDTH-1:0] coupled_rows_re;
  logic [1:0][M_WIDTH-1:0] coupled_rows_im;
  logic [1:0]              coupled_ones_re;
  logic [1:0]              coupled_ones_im;

  assign second_index  = 3'(late_index - 12'd2);
  assign second_newest = (second_index == feedback_index) ? feedback_level : decision_file[second_index];

  // -C2s * x(k-2), kept as two rows and the count of their missing ones,
  // so that no carry-propagate add lies in this cycle. A product p of
  // sign s is taken as (|p| ^ s) + s.
  // re: -C2s.re x.re + C2s.im x.im, im: -C2s.re x.im - C2s.im x.re
  assign sign_re         = second_newest[3];
  assign sign_im         = second_newest[7];
  assign magnitude_re_re = coupling_magnitude(c2s_multiples_re, second_newest[2:0]);
  assign magnitude_im_im = coupling_magnitude(c2s_multiples_im, second_newest[6:4]);
  assign magnitude_re_im = coupling_magnitude(c2s_multiples_re, second_newest[6:4]);
  assign magnitude_im_re = coupling_magnitude(c2s_multiples_im, second_newest[2:0]);

  always_ff @(posedge stage_clk[5]) begin
    coupled_rows_re[0] <= M_WIDTH'($signed(magnitude_re_re)) ^ {M_WIDTH{~sign_re}};
    coupled_rows_re[1] <= M_WIDTH'($signed(magnitude_im_im)) ^ {M_WIDTH{sign_im}};
    coupled_rows_im[0] <= M_WIDTH'($signed(magnitude_re_im)) ^ {M_WIDTH{~sign_im}};
    coupled_rows_im[1] <= M_WIDTH'($signed(magnitude_im_re)) ^ {M_WIDTH{~sign_re}};
    coupled_ones_re    <= {~sign_re & sign_im, ~sign_re ^ sign_im};
    coupled_ones_im    <= {~sign_im & ~sign_re, ~sign_im ^ ~sign_re};
  end

  // ----------------------------------------------------------------
  // W = (Z >> 4) - C2s x(k-2), taken as (Z - 16 C2s x(k-2)) >> 4, cycle 6
  // ----------------------------------------------------------------

  // The low bits fall away in the floor shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic [S_WIDTH-1:0] total_re;
  logic [S_WIDTH-1:0] total_im;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    total_re = S_WIDTH'(early_re) + late_re
             + (S_WIDTH'($signed(coupled_rows_re[0])) <<< 4) + (S_WIDTH'($signed(coupled_rows_re[1])) <<< 4)
             + S_WIDTH'({coupled_ones_re, 4'd0});
    total_im = S_WIDTH'(early_im) + late_im
             + (S_WIDTH'($signed(coupled_rows_im[0])) <<< 4) + (S_WIDTH'($signed(coupled_rows_im[1])) <<< 4)
             + S_WIDTH'({coupled_ones_im, 4'd0});
  end

  always_ff @(posedge stage_clk[6]) begin
    combined_w[0] <= total_re[U_WIDTH+3:4];
    combined_w[1] <= total_im[U_WIDTH+3:4];
  end

  assign combined_valid = stage_valid[7];

endmodule
