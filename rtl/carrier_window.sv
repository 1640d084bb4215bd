// ----------------------------------------------------------------
// carrier_window.sv  Sliding window of carrier records
// ----------------------------------------------------------------

module carrier_window #(
  parameter int Q = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Entry stream
  input  logic                         entry_valid,
  input  logic                         entry_absent,
  input  logic [1:0]                   entry_pass,
  input  logic [11:0]                  entry_index,
  input  logic [3:0]                   entry_segment,
  input  logic                         symbol_start,
  input  logic [63:0]                  read_data,
  input  logic [63:0]                  decision_word,

  // Configuration
  input  logic [5:0]                   layer_mod,
  input  logic [25:0]                  layer_map,

  // Output credits
  output logic                         credit_release,

  // Coefficient generator
  output logic                         slope_valid,
  output logic                         slope_absent,
  output logic [11:0]                  slope_index,
  output logic [17:0]                  slope,
  input  logic [2*Q-1:0][19:0]         leakage,

  // Window contents
  output logic [4*Q:0][2*Q:0][19:0]    window_coefficients,
  output logic [2*Q-1:0][2*Q-1:0][29:0] window_products,
  output logic [2*Q:0][23:0]           window_bins,

  // Issued carrier
  output logic                         issue_valid,
  output logic [11:0]                  issue_index,
  output logic [1:0]                   issue_pass,
  output logic [1:0]                   issue_type,
  output logic [1:0]                   issue_modulation,
  output logic [1:0]                   issue_layer,
  output logic                         issue_first,
  output logic                         issue_last
);

  localparam int SPAN   = 4*Q + 1;
  localparam int CENTER = 2*Q;

  localparam logic [1:0] TYPE_DATA           = 2'd0;
  localparam logic [1:0] TYPE_PILOT_POSITIVE = 2'd1;
  localparam logic [1:0] TYPE_PILOT_NEGATIVE = 2'd2;

  // Level codes: sign, then magnitude 0, 1, 2, 3, 5, 6, 7, 9
  localparam logic [3:0] LEVEL_PLUS_NINE  = 4'b0111;
  localparam logic [3:0] LEVEL_MINUS_NINE = 4'b1111;

  logic               config_clk;
  logic               tag_clk;
  logic               incoming_clk;
  logic               window_clk;

  logic [5:0]         working_layer_mod;
  logic [25:0]        working_layer_map;

  logic [6:1]         entry_delay;
  logic               request_absent;
  logic [1:0]         request_pass;
  logic [11:0]        request_index;
  logic [3:0]         request_segment;
  logic               aligned_absent;
  logic [1:0]         aligned_pass;
  logic [11:0]        aligned_index;
  logic [3:0]         aligned_segment;

  logic [1:0]         read_type;
  logic [1:0]         read_layer;
  logic [1:0]         read_modulation;
  logic [7:0]         stored_decision;
  logic [7:0]         read_level;

  logic               incoming_absent;
  logic [1:0]         incoming_pass;
  logic [11:0]        incoming_index;
  logic [1:0]         incoming_type;
  logic [1:0]         incoming_modulation;
  logic [1:0]         incoming_layer;
  logic [23:0]        incoming_bin;
  logic [19:0]        incoming_channel;
  logic [7:0]         incoming_level;

  logic [SPAN-1:0][2*Q:0][19:0] record_coefficients;
  logic [4*Q:2*Q+2][7:0]        record_level;
  logic [29:0]                  record_product [2*Q][2*Q];
  logic [29:0]                  entering_product [2*Q];
  logic [4*Q:Q][23:0]           record_bin;
  logic [SPAN-1:0][1:0]         record_type;
  logic [SPAN-1:0][1:0]         record_modulation;
  logic [SPAN-1:0][1:0]         record_layer;
  logic [2*Q:0][19:0]           entering_coefficients;

  logic               issuing;
  logic               center_data;
  logic [11:0]        center_index;
  logic [11:0]        last_data_index;
  logic               data_seen;

  // ----------------------------------------------------------------
  // Configuration, sampled at the symbol start
  // ----------------------------------------------------------------

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (symbol_start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      working_layer_mod <= '0;
      working_layer_map <= '0;
    end else begin
      working_layer_mod <= layer_mod;
      working_layer_map <= layer_map;
    end
  end

  // ----------------------------------------------------------------
  // Request tags, aligned with the read data four cycles later
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_delay <= '0;
    end else begin
      entry_delay <= {entry_delay[5:1], entry_valid};
    end
  end

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (entry_delay[1] | entry_delay[3]),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  // The sequencer holds the tags until its next entry, two cycles at
  // least, so the request stage takes them one cycle after entry_valid
  // and still holds them when the aligned stage loads.
  always_ff @(posedge tag_clk) begin
    if (entry_delay[1]) begin
      request_absent  <= entry_absent;
      request_pass    <= entry_pass;
      request_index   <= entry_index;
      request_segment <= entry_segment;
    end
    if (entry_delay[3]) begin
      aligned_absent  <= request_absent;
      aligned_pass    <= request_pass;
      aligned_index   <= request_index;
      aligned_segment <= request_segment;
    end
  end

  // ----------------------------------------------------------------
  // Bin word decode
  // ----------------------------------------------------------------

  function automatic logic [3:0] level_code(input logic [3:0] level);
    case (level)
      4'h1:    level_code = 4'b0001;
      4'h2:    level_code = 4'b0010;
      4'h3:    level_code = 4'b0011;
      4'h5:    level_code = 4'b0100;
      4'h6:    level_code = 4'b0101;
      4'h7:    level_code = 4'b0110;
      4'hF:    level_code = 4'b1001;
      4'hE:    level_code = 4'b1010;
      4'hD:    level_code = 4'b1011;
      4'hB:    level_code = 4'b1100;
      4'hA:    level_code = 4'b1101;
      4'h9:    level_code = 4'b1110;
      default: level_code = 4'b0000;
    endcase
  endfunction

  // Coefficient part times a level part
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

  assign read_type       = read_data[63:62];
  assign read_layer      = working_layer_map[2*aligned_segment +: 2];
  assign read_modulation = working_layer_mod[2*(read_layer[1] ? 2'd2 : read_layer) +: 2];
  assign stored_decision = decision_word[8*aligned_index[2:0] +: 8];

  // Fed-back level of a higher neighbour
  always_comb begin
    if (aligned_absent) begin
      read_level = 8'h00;
    end else if (read_type == TYPE_PILOT_POSITIVE) begin
      read_level = {4'b0000, LEVEL_PLUS_NINE};
    end else if (read_type == TYPE_PILOT_NEGATIVE) begin
      read_level = {4'b0000, LEVEL_MINUS_NINE};
    end else if (aligned_pass == 2'd1) begin
      read_level = 8'h00;
    end else if (read_type == TYPE_DATA) begin
      read_level = {level_code(stored_decision[7:4]), level_code(stored_decision[3:0])};
    end else if (stored_decision[3:0] == 4'h0) begin
      read_level = 8'h00;
    end else if (stored_decision[3]) begin
      read_level = {4'b0000, LEVEL_MINUS_NINE};
    end else begin
      read_level = {4'b0000, LEVEL_PLUS_NINE};
    end
  end

  clock_gate u_incoming_gate (
    .clk       (clk),
    .enable    (entry_delay[4]),
    .scan_en   (scan_en),
    .gated_clk (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_absent     <= aligned_absent;
    incoming_pass       <= aligned_pass;
    incoming_index      <= aligned_index;
    incoming_type       <= aligned_absent ? TYPE_DATA : read_type;
    incoming_modulation <= read_modulation;
    incoming_layer      <= read_layer;
    incoming_bin        <= aligned_absent ? 24'd0 : read_data[23:0];
    incoming_channel    <= aligned_absent ? 20'd0 : read_data[43:24];
    incoming_level      <= read_level;
  end

  // A pass-3 entry took a credit when it was requested
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_release <= 1'b0;
    end else begin
      credit_release <= entry_delay[4] & (aligned_pass == 2'd3) & ~aligned_absent & (read_type != TYPE_DATA);
    end
  end

  // ----------------------------------------------------------------
  // Coefficient generation from the bin word, over three cycles
  // ----------------------------------------------------------------

  assign slope_valid  = entry_delay[4];
  assign slope_absent = aligned_absent;
  assign slope_index  = aligned_index;
  assign slope        = read_data[61:44];

  assign entering_coefficients = {leakage[2*Q-1:Q], incoming_channel, leakage[Q-1:0]};

  // ----------------------------------------------------------------
  // Window shift
  // ----------------------------------------------------------------

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (entry_delay[6]),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // Interference of a higher neighbour into the bins below it. Position
  // 2Q+1+q holds the products of taps 0 .. 2Q-1-q, and each shift adds
  // the tap that the next position needs, so a product is formed once.
  for (genvar q = 0; q < 2*Q; q++) begin : g_product
    if (q == 2*Q - 1) begin : g_entering
      assign entering_product[q] = complex_level_product(leakage[0], incoming_level);
    end else begin : g_shifting
      assign entering_product[q] = complex_level_product(record_coefficients[CENTER+2+q][2*Q-1-q], record_level[CENTER+2+q]);
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_coefficients <= '0;
      record_bin          <= '0;
      record_type         <= '0;
      record_modulation   <= '0;
      record_layer        <= '0;
    end else begin
      record_coefficients <= {entering_coefficients, record_coefficients[SPAN-1:1]};
      record_bin          <= {incoming_bin, record_bin[4*Q:Q+1]};
      record_type         <= {incoming_type, record_type[SPAN-1:1]};
      record_modulation   <= {incoming_modulation, record_modulation[SPAN-1:1]};
      record_layer        <= {incoming_layer, record_layer[SPAN-1:1]};
    end
  end

  for (genvar q = 0; q < 2*Q; q++) begin : g_product_shift
    for (genvar t = 0; t < 2*Q; t++) begin : g_tap
      if (t < 2*Q - 1 - q) begin : g_held
        always_ff @(posedge window_clk or negedge rst_n) begin
          if (!rst_n) begin
            record_product[q][t] <= '0;
          end else begin
            record_product[q][t] <= record_product[q+1][t];
          end
        end
      end else if (t == 2*Q - 1 - q) begin : g_formed
        always_ff @(posedge window_clk or negedge rst_n) begin
          if (!rst_n) begin
            record_product[q][t] <= '0;
          end else begin
            record_product[q][t] <= entering_product[q];
          end
        end
      end

      assign window_products[q][t] = (t <= 2*Q - 1 - q) ? record_product[q][t] : 30'd0;
    end
  end

  // Levels are kept until the last product of the record is formed
  if (Q > 1) begin : g_levels
    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_level <= '0;
      end else begin
        record_level <= {incoming_level, record_level[4*Q:2*Q+3]};
      end
    end
  end else begin : g_level
    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_level <= '0;
      end else begin
        record_level <= incoming_level;
      end
    end
  end

  assign window_coefficients = record_coefficients;
  assign window_bins         = record_bin[3*Q:Q];

  // ----------------------------------------------------------------
  // Issue of the carrier 2Q below the entering one
  // ----------------------------------------------------------------

  assign issuing      = incoming_index >= 12'(2*Q);
  assign center_index = incoming_index - 12'(2*Q);
  assign center_data  = record_type[CENTER+1] == TYPE_DATA;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= entry_delay[6] & issuing;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_index      <= '0;
      issue_pass       <= '0;
      issue_type       <= '0;
      issue_modulation <= '0;
      issue_layer      <= '0;
      issue_first      <= 1'b0;
      issue_last       <= 1'b0;
    end else begin
      issue_index      <= center_index;
      issue_pass       <= incoming_pass;
      issue_type       <= record_type[CENTER+1];
      issue_modulation <= record_modulation[CENTER+1];
      issue_layer      <= record_layer[CENTER+1];
      issue_first      <= (incoming_pass == 2'd3) & issuing & center_data & ~data_seen;
      issue_last       <= (incoming_pass == 2'd3) & issuing & center_data & (center_index == last_data_index);
    end
  end

  // First and last data carrier of the symbol
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_data_index <= '0;
      data_seen       <= 1'b0;
    end else begin
      if ((incoming_pass == 2'd1) && !incoming_absent && (incoming_type == TYPE_DATA)) begin
        last_data_index <= incoming_index;
      end
      if (issuing) begin
        data_seen <= (incoming_pass == 2'd3) & (data_seen | center_data);
      end
    end
  end

endmodule
