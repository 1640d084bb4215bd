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
  logic                 first_clk;
  logic [2*Q-1:0][19:0] kernel;
  logic                 second_half;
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
  // Products, taps m < 0 in the first cycle and m > 0 in the second
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= slope_valid;
    end
  end

  for (genvar u = 0; u < Q; u++) begin : g_unit
    logic signed [8:0]  slope_re;
    logic signed [8:0]  slope_im;
    logic signed [9:0]  tap_re;
    logic signed [9:0]  tap_im;
    // The low bits fall away in the floor shift
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [19:0] product_re;
    logic signed [19:0] product_im;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [11:0] scaled_re;
    logic signed [11:0] scaled_im;
    logic signed [9:0]  saturated_re;
    logic signed [9:0]  saturated_im;
    logic               outside;

    assign slope_re = slope[8:0];
    assign slope_im = slope[17:9];
    assign tap_re   = second_half ? kernel[u+Q][9:0] : kernel[u][9:0];
    assign tap_im   = second_half ? kernel[u+Q][19:10] : kernel[u][19:10];

    assign product_re = slope_re * tap_re - slope_im * tap_im;
    assign product_im = slope_re * tap_im + slope_im * tap_re;
    assign scaled_re  = product_re[19:8];
    assign scaled_im  = product_im[19:8];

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

    // Band-edge mask, tap m = u - Q first and u + 1 second
    assign outside = second_half ? (slope_index > 12'(LAST_CARRIER - 1 - u)) : (slope_index < 12'(Q - u));

    assign half_coefficients[u] = (slope_absent || outside) ? 20'd0 : {saturated_im, saturated_re};
  end

  // ----------------------------------------------------------------
  // First half held for the window entry
  // ----------------------------------------------------------------

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (slope_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_coefficients <= half_coefficients;
  end

  assign leakage = {half_coefficients, first_coefficients};

endmodule
