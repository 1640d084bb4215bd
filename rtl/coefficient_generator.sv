// ----------------------------------------------------------------
// coefficient_generator.sv  Leakage coefficients from slope and kernel
// ----------------------------------------------------------------

module coefficient_generator #(
  parameter int Q = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Kernel
  input  logic                 symbol_start,
  input  logic [2*Q*20-1:0]    kernel_taps,

  // Entering carrier
  input  logic                 slope_valid,
  input  logic                 slope_absent,
  input  logic [11:0]          slope_index,
  input  logic [17:0]          slope,

  // Coefficients
  output logic [2*Q-1:0][19:0] leakage
);

  localparam int LAST_CARRIER = 2808;

  logic                 kernel_clk;
  logic                 held_clk;
  logic                 product_clk;
  logic                 first_clk;
  logic [2*Q-1:0][19:0] kernel;
  logic                 held_valid;
  logic                 held_absent;
  logic [11:0]          held_index;
  logic [17:0]          held_slope;
  logic [Q-1:0][19:0]   half_coefficients;
  logic [Q-1:0][19:0]   first_coefficients;

  // ----------------------------------------------------------------
  // Kernel, sampled at the symbol start
  // ----------------------------------------------------------------

  clock_gate u_kernel_gate (
    .clk       (clk),
    .enable    (symbol_start),
    .scan_en   (scan_en),
    .gated_clk (kernel_clk)
  );

  always_ff @(posedge kernel_clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel <= '0;
    end else begin
      kernel <= kernel_taps;
    end
  end

  // ----------------------------------------------------------------
  // Entering carrier, held for the second half
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= slope_valid;
    end
  end

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (slope_valid),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_absent <= slope_absent;
    held_index  <= slope_index;
    held_slope  <= slope;
  end

  // ----------------------------------------------------------------
  // Products, taps m < 0 in the first cycle and m > 0 in the second
  // ----------------------------------------------------------------

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (slope_valid | held_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  for (genvar u = 0; u < Q; u++) begin : g_unit
    logic               select_re;
    logic               select_im;
    logic signed [8:0]  slope_re;
    logic signed [8:0]  slope_im;
    logic signed [9:0]  tap_re;
    logic signed [9:0]  tap_im;
    logic               outside;
    logic signed [18:0] product_rr;
    logic signed [18:0] product_ii;
    logic signed [18:0] product_ri;
    logic signed [18:0] product_ir;
    logic               product_outside;
    // The low bits fall away in the floor shift
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0]        sum_re;
    logic [19:0]        sum_im;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [11:0] scaled_re;
    logic signed [11:0] scaled_im;
    logic signed [9:0]  saturated_re;
    logic signed [9:0]  saturated_im;

    // The tap for the next cycle is registered ahead: tap m = u - Q while
    // no carrier enters, tap m = u + 1 for the cycle after its entry.
    always_ff @(posedge clk) begin
      tap_re <= slope_valid ? kernel[u+Q][9:0] : kernel[u][9:0];
      tap_im <= slope_valid ? kernel[u+Q][19:10] : kernel[u][19:10];
    end

    // Each slope part has its own select next to its multiplexers. The
    // feedback term, idle while carriers are two cycles apart, keeps
    // synthesis from merging the copies into one net with a buffer tree.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_re <= 1'b0;
        select_im <= 1'b0;
      end else begin
        select_re <= slope_valid & ~select_re;
        select_im <= slope_valid & ~select_im;
      end
    end

    assign slope_re = select_re ? held_slope[8:0] : slope[8:0];
    assign slope_im = select_im ? held_slope[17:9] : slope[17:9];

    // Band-edge mask, tap m = u - Q first and u + 1 second
    assign outside = held_valid ? (held_absent | (held_index > 12'(LAST_CARRIER - 1 - u)))
                                : (slope_absent | (slope_index < 12'(Q - u)));

    always_ff @(posedge product_clk) begin
      product_rr      <= slope_re * tap_re;
      product_ii      <= slope_im * tap_im;
      product_ri      <= slope_re * tap_im;
      product_ir      <= slope_im * tap_re;
      product_outside <= outside;
    end

    // Complex sums in the next cycle
    assign sum_re    = 20'(product_rr) - 20'(product_ii);
    assign sum_im    = 20'(product_ri) + 20'(product_ir);
    assign scaled_re = sum_re[19:8];
    assign scaled_im = sum_im[19:8];

    // Saturation to 10 bits
    always_comb begin
      if (scaled_re > 12'sd511) begin
        saturated_re = 10'sd511;
      end else if (scaled_re < -12'sd512) begin
        saturated_re = -10'sd512;
      end else begin
        saturated_re = scaled_re[9:0];
      end
      if (scaled_im > 12'sd511) begin
        saturated_im = 10'sd511;
      end else if (scaled_im < -12'sd512) begin
        saturated_im = -10'sd512;
      end else begin
        saturated_im = scaled_im[9:0];
      end
    end

    assign half_coefficients[u] = product_outside ? 20'd0 : {saturated_im, saturated_re};
  end

  // ----------------------------------------------------------------
  // First half held for the window entry
  // ----------------------------------------------------------------

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (held_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_coefficients <= half_coefficients;
  end

  assign leakage = {half_coefficients, first_coefficients};

endmodule
