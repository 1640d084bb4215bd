// ----------------------------------------------------------------
// register_file.sv  Control and status registers on the core clock
// ----------------------------------------------------------------

module register_file #(
  parameter int Q = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              request,
  input  logic              access_write,
  input  logic [3:0]        access_address,
  input  logic [25:0]       access_write_data,
  output logic              acknowledge,
  output logic [31:0]       read_data,
  output logic              interrupt,

  input  logic              symbol_done,
  input  logic              input_restarted,
  input  logic              busy,
  input  logic [1:0]        current_pass,
  input  logic [1:0]        buffer_busy,
  input  logic [1:0]        buffer_filling,

  output logic              input_enable,
  output logic              count_restart,
  output logic [5:0]        layer_mod,
  output logic [25:0]       layer_map,
  output logic [2*Q*20-1:0] kernel_taps
);

  localparam int TAPS = 2 * Q;

  localparam logic [3:0] OFFSET_ID         = 4'd0;
  localparam logic [3:0] OFFSET_CTRL       = 4'd1;
  localparam logic [3:0] OFFSET_STATUS     = 4'd2;
  localparam logic [3:0] OFFSET_IRQ_STATUS = 4'd3;
  localparam logic [3:0] OFFSET_IRQ_ENABLE = 4'd4;
  localparam logic [3:0] OFFSET_LAYER_MOD  = 4'd5;
  localparam logic [3:0] OFFSET_LAYER_MAP  = 4'd6;
  localparam logic [3:0] OFFSET_SYMBOLS    = 4'd7;
  localparam logic [3:0] OFFSET_KERNEL     = 4'd8;

  localparam logic [31:0] IDENTIFIER = 32'h1C1C_0000 | 32'(Q);

  logic            request_seen;
  logic            access;
  logic            write_strobe;
  logic            read_strobe;

  logic            write_ctrl;
  logic            write_irq_status;
  logic            write_irq_enable;
  logic            write_layer_mod;
  logic            write_layer_map;
  logic [TAPS-1:0] write_kernel;

  logic [1:0]      irq_status;
  logic [1:0]      irq_enable;
  logic [1:0]      irq_clear;
  logic [31:0]     symbols;
  logic [31:0]     status;
  logic [31:0]     read_value;

  logic            layer_mod_clk;
  logic            layer_map_clk;
  logic            read_data_clk;

  // ----------------------------------------------------------------
  // Request from the fabric clock
  // ----------------------------------------------------------------

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The access is made once, in the cycle the synchronized request is
  // first seen; the fabric side holds address and data until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  assign access       = request_seen & ~acknowledge;
  assign write_strobe = access & access_write;
  assign read_strobe  = access & ~access_write;

  // ----------------------------------------------------------------
  // Write decode
  // ----------------------------------------------------------------

  assign write_ctrl       = write_strobe & (access_address == OFFSET_CTRL);
  assign write_irq_status = write_strobe & (access_address == OFFSET_IRQ_STATUS);
  assign write_irq_enable = write_strobe & (access_address == OFFSET_IRQ_ENABLE);
  assign write_layer_mod  = write_strobe & (access_address == OFFSET_LAYER_MOD);
  assign write_layer_map  = write_strobe & (access_address == OFFSET_LAYER_MAP);

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      write_kernel[i] = write_strobe & (access_address == OFFSET_KERNEL + 4'(i));
    end
  end

  // ----------------------------------------------------------------
  // Control and interrupt registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_enable  <= 1'b0;
      count_restart <= 1'b0;
      irq_enable    <= 2'b00;
    end else begin
      count_restart <= write_ctrl & access_write_data[1];
      if (write_ctrl) begin
        input_enable <= access_write_data[0];
      end
      if (write_irq_enable) begin
        irq_enable <= access_write_data[1:0];
      end
    end
  end

  // Event wins over a write of one in the same cycle
  assign irq_clear = write_irq_status ? access_write_data[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      interrupt  <= 1'b0;
    end else begin
      irq_status[0] <= symbol_done | (irq_status[0] & ~irq_clear[0]);
      irq_status[1] <= input_restarted | (irq_status[1] & ~irq_clear[1]);
      interrupt     <= |(irq_status & irq_enable);
    end
  end

  // Symbols output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= 32'd0;
    end else if (symbol_done) begin
      symbols <= symbols + 32'd1;
    end
  end

  // ----------------------------------------------------------------
  // Configuration banks
  // ----------------------------------------------------------------

  clock_gate u_layer_mod_gate (
    .clk       (clk),
    .enable    (write_layer_mod),
    .scan_en   (scan_en),
    .gated_clk (layer_mod_clk)
  );

  always_ff @(posedge layer_mod_clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_mod <= 6'd0;
    end else begin
      layer_mod <= access_write_data[5:0];
    end
  end

  clock_gate u_layer_map_gate (
    .clk       (clk),
    .enable    (write_layer_map),
    .scan_en   (scan_en),
    .gated_clk (layer_map_clk)
  );

  always_ff @(posedge layer_map_clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_map <= 26'd0;
    end else begin
      layer_map <= access_write_data[25:0];
    end
  end

  generate
    for (genvar i = 0; i < TAPS; i++) begin : g_kernel
      logic        kernel_clk;
      logic [19:0] tap;

      clock_gate u_kernel_gate (
        .clk       (clk),
        .enable    (write_kernel[i]),
        .scan_en   (scan_en),
        .gated_clk (kernel_clk)
      );

      always_ff @(posedge kernel_clk or negedge rst_n) begin
        if (!rst_n) begin
          tap <= 20'd0;
        end else begin
          tap <= {access_write_data[25:16], access_write_data[9:0]};
        end
      end

      assign kernel_taps[20*i +: 20] = tap;
    end
  endgenerate

  // ----------------------------------------------------------------
  // Read path
  // ----------------------------------------------------------------

  assign status = {23'd0,
                   busy,
                   2'b00,
                   current_pass,
                   buffer_busy[1],
                   buffer_filling[1] & ~buffer_busy[1],
                   buffer_busy[0],
                   buffer_filling[0] & ~buffer_busy[0]};

  always_comb begin
    read_value = 32'd0;
    case (access_address)
      OFFSET_ID:         read_value = IDENTIFIER;
      OFFSET_CTRL:       read_value = {31'd0, input_enable};
      OFFSET_STATUS:     read_value = status;
      OFFSET_IRQ_STATUS: read_value = {30'd0, irq_status};
      OFFSET_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      OFFSET_LAYER_MOD:  read_value = {26'd0, layer_mod};
      OFFSET_LAYER_MAP:  read_value = {6'd0, layer_map};
      OFFSET_SYMBOLS:    read_value = symbols;
      default: begin
        for (int i = 0; i < TAPS; i++) begin
          if (access_address == OFFSET_KERNEL + 4'(i)) begin
            read_value = {6'd0, kernel_taps[20*i+10 +: 10], 6'd0, kernel_taps[20*i +: 10]};
          end
        end
      end
    endcase
  end

  // Held while the acknowledge is high, and kept through a core reset so
  // that a read already acknowledged returns the value read before it.
  clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (read_strobe),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= read_value;
  end

endmodule
