// ----------------------------------------------------------------
// slicer.sv  Decision loop, slicing and decision memory
// ----------------------------------------------------------------

module slicer #(
  parameter int Q = 2,
  localparam int CS_WIDTH = $clog2(Q*65536 + 1) + 1,
  localparam int GS_WIDTH = $clog2((2*Q+1)*32768 + 1),
  localparam int U_WIDTH  = $clog2((2*Q+1)*64*(4096+18432*Q) + 36*Q*65536 + 1) + 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Coupling and gain
  input  logic                     coupling_valid,
  input  logic [1:0][CS_WIDTH-1:0] coupling_c1s,
  input  logic [GS_WIDTH-1:0]      coupling_gs,
  input  logic [9:0]               coupling_csw,
  input  logic [11:0]              coupling_index,
  input  logic [1:0]               coupling_pass,
  input  logic [1:0]               coupling_type,
  input  logic [1:0]               coupling_modulation,
  input  logic [1:0]               coupling_layer,
  input  logic                     coupling_first,
  input  logic                     coupling_last,

  // Combined symbol ahead of the newest decision
  input  logic                     combined_valid,
  input  logic [1:0][U_WIDTH-1:0]  combined_w,

  // Fed-back decisions
  output logic [7:0]               feedback_level,
  output logic [2:0]               feedback_index,
  output logic                     feedback_write,

  // Decision memory read ahead, word address from the carrier index
  input  logic                     decision_read_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              read_index,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]              decision_word,

  // Combined symbol to the output
  output logic                     result_valid,
  output logic [1:0][U_WIDTH-1:0]  result_u,
  output logic [GS_WIDTH-1:0]      result_gs,
  output logic [9:0]               result_csw,
  output logic [1:0]               result_layer,
  output logic                     result_first,
  output logic                     result_last
);

  localparam int T_WIDTH = CS_WIDTH + 4;
  localparam int H_WIDTH = GS_WIDTH + 3;
  localparam int M_WIDTH = (U_WIDTH - 1 > H_WIDTH) ? U_WIDTH - 1 : H_WIDTH;

  localparam logic [1:0] TYPE_DATA           = 2'd0;
  localparam logic [1:0] TYPE_PILOT_POSITIVE = 2'd1;
  localparam logic [1:0] TYPE_PILOT_NEGATIVE = 2'd2;
  localparam logic [1:0] TYPE_CONTROL        = 2'd3;

  // A decision part is a sign and a one-hot magnitude, bits for 1, 2, 3, 5, 6, 7 and 9
  localparam logic [6:0] MAGNITUDE_1 = 7'b0000001;
  localparam logic [6:0] MAGNITUDE_2 = 7'b0000010;
  localparam logic [6:0] MAGNITUDE_3 = 7'b0000100;
  localparam logic [6:0] MAGNITUDE_5 = 7'b0001000;
  localparam logic [6:0] MAGNITUDE_6 = 7'b0010000;
  localparam logic [6:0] MAGNITUDE_7 = 7'b0100000;
  localparam logic [6:0] MAGNITUDE_9 = 7'b1000000;

  // ----------------------------------------------------------------
  // Functions
  // ----------------------------------------------------------------

  function automatic logic [4:0][T_WIDTH-1:0] odd_multiples(input logic signed [CS_WIDTH-1:0] value);
    logic signed [T_WIDTH-1:0] single;
    single        = T_WIDTH'(value);
    odd_multiples = {(single <<< 3) + single, (single <<< 3) - single, (single <<< 2) + single, (single <<< 1) + single, single};
  endfunction

  // Coupling part times a decision magnitude
  function automatic logic [U_WIDTH-1:0] select_multiple(input logic [4:0][T_WIDTH-1:0] multiples, input logic [6:0] magnitude);
    logic [T_WIDTH-1:0] selected;
    selected = ({T_WIDTH{magnitude[0]}} & multiples[0])
             | ({T_WIDTH{magnitude[1]}} & (multiples[0] << 1))
             | ({T_WIDTH{magnitude[2]}} & multiples[1])
             | ({T_WIDTH{magnitude[3]}} & multiples[2])
             | ({T_WIDTH{magnitude[4]}} & (multiples[1] << 1))
             | ({T_WIDTH{magnitude[5]}} & multiples[3])
             | ({T_WIDTH{magnitude[6]}} & multiples[4]);
    select_multiple = U_WIDTH'($signed(selected));
  endfunction

  // {sign, magnitude} to the level code of the combiner
  function automatic logic [3:0] level_code(input logic [7:0] part);
    logic [2:0] magnitude;
    magnitude = '0;
    for (int i = 0; i < 7; i++) begin
      if (part[i]) begin
        magnitude = 3'(i + 1);
      end
    end
    level_code = {part[7] & (part[6:0] != 7'd0), magnitude};
  endfunction

  // Sign and magnitude of a data decision to a stored signed level
  function automatic logic [3:0] stored_level(input logic negative, input logic [5:0] part);
    logic [3:0] magnitude;
    magnitude = ({4{part[0]}} & 4'd1)
              | ({4{part[1]}} & 4'd2)
              | ({4{part[2]}} & 4'd3)
              | ({4{part[3]}} & 4'd5)
              | ({4{part[4]}} & 4'd6)
              | ({4{part[5]}} & 4'd7);
    stored_level = negative ? -magnitude : magnitude;
  endfunction

  // ----------------------------------------------------------------
  // Stage ahead of the loop: multiples, thresholds and flags
  // ----------------------------------------------------------------

  logic                    ahead_load;
  logic                    ahead_clk;
  logic [4:0][T_WIDTH-1:0] multiples_re;
  logic [4:0][T_WIDTH-1:0] multiples_im;
  logic [H_WIDTH-1:0]      threshold_two;
  logic [H_WIDTH-1:0]      threshold_four;
  logic [H_WIDTH-1:0]      threshold_six;
  logic [11:0]             ahead_index;
  logic [1:0]              ahead_type;
  logic [1:0]              ahead_modulation;
  logic                    ahead_zero;
  logic                    ahead_output;
  logic [GS_WIDTH-1:0]     ahead_gs;
  logic [9:0]              ahead_csw;
  logic [1:0]              ahead_layer;
  logic                    ahead_first;
  logic                    ahead_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_load <= 1'b0;
    end else begin
      ahead_load <= coupling_valid;
    end
  end

  clock_gate u_ahead_gate (
    .clk       (clk),
    .enable    (ahead_load),
    .scan_en   (scan_en),
    .gated_clk (ahead_clk)
  );

  always_ff @(posedge ahead_clk) begin
    multiples_re     <= odd_multiples(coupling_c1s[0]);
    multiples_im     <= odd_multiples(coupling_c1s[1]);
    threshold_two    <= H_WIDTH'(coupling_gs) << 1;
    threshold_four   <= H_WIDTH'(coupling_gs) << 2;
    threshold_six    <= (H_WIDTH'(coupling_gs) << 2) + (H_WIDTH'(coupling_gs) << 1);
    ahead_index      <= coupling_index;
    ahead_type       <= coupling_type;
    ahead_modulation <= coupling_modulation;
    ahead_zero       <= (coupling_pass == 2'd1) & ((coupling_type == TYPE_DATA) | (coupling_type == TYPE_CONTROL));
    ahead_output     <= (coupling_pass == 2'd3) & (coupling_type == TYPE_DATA);
    ahead_gs         <= coupling_gs;
    ahead_csw        <= coupling_csw;
    ahead_layer      <= coupling_layer;
    ahead_first      <= coupling_first;
    ahead_last       <= coupling_last;
  end

  // ----------------------------------------------------------------
  // Decision loop, cycle A: u = W - C1s x(k-1)
  // ----------------------------------------------------------------

  logic               loop_clk;
  logic               slice_load;
  logic [3:0]         copy_load;
  logic [3:0][7:0]    copy_level;
  logic [U_WIDTH-1:0] term_a;
  logic [U_WIDTH-1:0] term_b;
  logic [U_WIDTH-1:0] term_c;
  logic [U_WIDTH-1:0] term_d;
  logic               negate_a;
  logic               negate_b;
  logic               negate_c;
  logic               negate_d;
  logic [U_WIDTH-1:0] save_re;
  logic [U_WIDTH-1:0] carry_re;
  logic [U_WIDTH-1:0] save_im;
  logic [U_WIDTH-1:0] carry_im;
  logic [U_WIDTH-1:0] sum_re;
  logic [U_WIDTH-1:0] sum_im;
  logic [U_WIDTH-1:0] u_re;
  logic [U_WIDTH-1:0] u_im;
  logic               output_flag;

  // re: -C1s.re x.re + C1s.im x.im, im: -C1s.re x.im - C1s.im x.re.
  // Terms a and d take the real level, b and c the imaginary one, each
  // from its own copy of the decision register.
  assign negate_a = ~copy_level[0][7];
  assign negate_b = copy_level[1][7];
  assign negate_c = ~copy_level[2][7];
  assign negate_d = ~copy_level[3][7];
  assign term_a   = select_multiple(multiples_re, copy_level[0][6:0]) ^ {U_WIDTH{negate_a}};
  assign term_b   = select_multiple(multiples_im, copy_level[1][6:0]) ^ {U_WIDTH{negate_b}};
  assign term_c   = select_multiple(multiples_re, copy_level[2][6:0]) ^ {U_WIDTH{negate_c}};
  assign term_d   = select_multiple(multiples_im, copy_level[3][6:0]) ^ {U_WIDTH{negate_d}};

  // Carry-save step, the two negation carries fill the free bit and the carry input
  assign save_re  = combined_w[0] ^ term_a ^ term_b;
  assign carry_re = {(combined_w[0][U_WIDTH-2:0] & term_a[U_WIDTH-2:0]) | (combined_w[0][U_WIDTH-2:0] & term_b[U_WIDTH-2:0]) | (term_a[U_WIDTH-2:0] & term_b[U_WIDTH-2:0]), negate_a};
  assign save_im  = combined_w[1] ^ term_c ^ term_d;
  assign carry_im = {(combined_w[1][U_WIDTH-2:0] & term_c[U_WIDTH-2:0]) | (combined_w[1][U_WIDTH-2:0] & term_d[U_WIDTH-2:0]) | (term_c[U_WIDTH-2:0] & term_d[U_WIDTH-2:0]), negate_c};

  // Final adds
  prefix_adder #(
    .WIDTH (U_WIDTH)
  ) u_real_adder (
    .a        (save_re),
    .b        (carry_re),
    .carry_in (negate_b),
    .sum      (sum_re)
  );

  prefix_adder #(
    .WIDTH (U_WIDTH)
  ) u_imaginary_adder (
    .a        (save_im),
    .b        (carry_im),
    .carry_in (negate_d),
    .sum      (sum_im)
  );

  clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (combined_valid),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    u_re         <= sum_re;
    u_im         <= sum_im;
    output_flag  <= ahead_output;
    result_gs    <= ahead_gs;
    result_csw   <= ahead_csw;
    result_layer <= ahead_layer;
    result_first <= ahead_first;
    result_last  <= ahead_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_load <= 1'b0;
    end else begin
      slice_load <= combined_valid;
    end
  end

  assign result_u[0]  = u_re;
  assign result_u[1]  = u_im;
  assign result_valid = slice_load & output_flag;

  // ----------------------------------------------------------------
  // Decision loop, cycle B: slicing
  // ----------------------------------------------------------------

  logic [7:0]  sliced_re;
  logic [7:0]  sliced_im;
  logic [7:0]  next_re;
  logic [7:0]  next_im;
  logic [7:0]  decision_re;
  logic [7:0]  decision_im;
  logic        decision_zero;
  logic [11:0] decision_index;
  logic [1:0]  decision_type;

  // Each part is sliced by its one's complement magnitude m, which is
  // |u| for u >= 0 and |u| - 1 below. m >= T then stands for u >= T
  // above zero and for u < -T below it, so that a value on a threshold
  // falls to the level above on both sides.
  for (genvar p = 0; p < 2; p++) begin : g_part
    logic [U_WIDTH-1:0] value;
    logic               negative;
    logic [M_WIDTH-1:0] magnitude;
    logic               beyond_two;
    logic               beyond_four;
    logic               beyond_six;
    logic [6:0]         level;

    assign value     = (p == 0) ? u_re : u_im;
    assign negative  = value[U_WIDTH-1];
    assign magnitude = M_WIDTH'(value[U_WIDTH-2:0] ^ {(U_WIDTH-1){negative}});

    prefix_compare #(
      .WIDTH (M_WIDTH)
    ) u_two (
      .a        (magnitude),
      .b        (M_WIDTH'(threshold_two)),
      .at_least (beyond_two)
    );

    prefix_compare #(
      .WIDTH (M_WIDTH)
    ) u_four (
      .a        (magnitude),
      .b        (M_WIDTH'(threshold_four)),
      .at_least (beyond_four)
    );

    prefix_compare #(
      .WIDTH (M_WIDTH)
    ) u_six (
      .a        (magnitude),
      .b        (M_WIDTH'(threshold_six)),
      .at_least (beyond_six)
    );

    always_comb begin
      if (ahead_modulation == 2'd0) begin
        level = MAGNITUDE_5;
      end else if (ahead_modulation == 2'd1) begin
        level = beyond_four ? MAGNITUDE_6 : MAGNITUDE_2;
      end else if (!beyond_two) begin
        level = MAGNITUDE_1;
      end else if (!beyond_four) begin
        level = MAGNITUDE_3;
      end else if (!beyond_six) begin
        level = MAGNITUDE_5;
      end else begin
        level = MAGNITUDE_7;
      end
    end

    if (p == 0) begin : g_real
      assign sliced_re = {negative, level};
    end else begin : g_imaginary
      assign sliced_im = {negative, level};
    end
  end

  always_comb begin
    case (ahead_type)
      TYPE_PILOT_POSITIVE: begin
        next_re = {1'b0, MAGNITUDE_9};
        next_im = 8'h00;
      end
      TYPE_PILOT_NEGATIVE: begin
        next_re = {1'b1, MAGNITUDE_9};
        next_im = 8'h00;
      end
      TYPE_CONTROL: begin
        next_re = {u_re[U_WIDTH-1], MAGNITUDE_9};
        next_im = 8'h00;
      end
      default: begin
        next_re = sliced_re;
        next_im = sliced_im;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_re    <= '0;
      decision_im    <= '0;
      decision_zero  <= 1'b0;
      decision_index <= '0;
      decision_type  <= '0;
    end else if (slice_load) begin
      decision_re    <= next_re;
      decision_im    <= next_im;
      decision_zero  <= ahead_zero;
      decision_index <= ahead_index;
      decision_type  <= ahead_type;
    end
  end

  // The loop takes its own copies of the decision, one for each term of
  // cycle A and already zeroed for the carriers that the flag marks, so
  // that no gate and a quarter of the fanout lie ahead of the multiples.
  // Each copy loads on its own flag, whose feedback term is idle while
  // carriers are two cycles apart, so that synthesis keeps the copies
  // apart.
  for (genvar c = 0; c < 4; c++) begin : g_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_load[c] <= 1'b0;
      end else begin
        copy_load[c] <= combined_valid & ~copy_load[c];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_level[c] <= '0;
      end else if (copy_load[c]) begin
        copy_level[c] <= ((c == 0 || c == 3) ? next_re : next_im) & {8{~ahead_zero}};
      end
    end
  end

  // ----------------------------------------------------------------
  // Fed-back decision to the combiner
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_write <= 1'b0;
    end else begin
      feedback_write <= slice_load;
    end
  end

  // Zero is fed back for the carriers that the flag marks
  logic [7:0] fed_re;
  logic [7:0] fed_im;

  assign fed_re         = decision_re & {8{~decision_zero}};
  assign fed_im         = decision_im & {8{~decision_zero}};
  assign feedback_level = {level_code(fed_im), level_code(fed_re)};
  assign feedback_index = decision_index[2:0];

  // ----------------------------------------------------------------
  // Decision memory
  // ----------------------------------------------------------------

  logic [7:0]  stored_byte;
  logic        memory_read;
  logic [8:0]  read_address;
  logic [63:0] byte_mask;

  always_comb begin
    case (decision_type)
      TYPE_DATA:    stored_byte = {stored_level(decision_im[7], decision_im[5:0]), stored_level(decision_re[7], decision_re[5:0])};
      TYPE_CONTROL: stored_byte = {4'h0, decision_re[7] ? 4'hF : 4'h1};
      default:      stored_byte = 8'h00;
    endcase
  end

  assign byte_mask = 64'hFF << {decision_index[2:0], 3'b000};

  // Writes follow the requests by an odd number of cycles, so a write
  // never meets a read. Only the reads take a stage here, in step with
  // the symbol buffer banks, because the writes already come one cycle
  // later with the longer read pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_read <= 1'b0;
    end else begin
      memory_read <= decision_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_read_enable) begin
      read_address <= read_index[11:3];
    end
  end

  sram_512x64 u_decision_memory (
    .clk        (clk),
    .enable     (memory_read | feedback_write),
    .write      (feedback_write),
    .address    (feedback_write ? decision_index[11:3] : read_address),
    .write_data ({8{stored_byte}}),
    .write_mask (byte_mask),
    .read_data  (decision_word)
  );

endmodule
