// ----------------------------------------------------------------
// bin_writer.sv  Bin input into the free symbol buffer
// ----------------------------------------------------------------

module bin_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] bin_data,
  input  logic        bin_valid,
  output logic        bin_ready,

  input  logic        input_enable,
  input  logic        count_restart,
  input  logic [1:0]  buffer_busy,
  input  logic        last_bin_allowed,

  output logic        write_enable,
  output logic        write_buffer,
  output logic [11:0] write_index,
  output logic [63:0] write_data,

  output logic        symbol_written,
  output logic        written_buffer,
  output logic [1:0]  buffer_filling,
  output logic        input_restarted
);

  localparam logic [11:0] LAST_CARRIER = 12'd2808;

  logic        accept;
  logic        restart;
  logic        restart_armed;
  logic [11:0] next_carrier;
  logic        target;
  logic        partial;

  logic [11:0] carrier;
  logic        carrier_last;
  logic        target_after;
  logic        last_if_accept;
  logic        ready_if_hold;
  logic        ready_if_accept;

  logic        data_clk;

  // ----------------------------------------------------------------
  // Carrier count
  // ----------------------------------------------------------------

  assign accept  = bin_valid & bin_ready;
  assign restart = restart_armed | count_restart;

  assign carrier      = restart ? 12'd0 : next_carrier;
  assign carrier_last = ~restart & (next_carrier == LAST_CARRIER);
  assign target_after = target ^ carrier_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_armed <= 1'b0;
      next_carrier  <= 12'd0;
      target        <= 1'b0;
      partial       <= 1'b0;
    end else if (accept) begin
      restart_armed <= 1'b0;
      next_carrier  <= carrier_last ? 12'd0 : carrier + 12'd1;
      target        <= target_after;
      partial       <= ~carrier_last;
    end else begin
      restart_armed <= restart;
    end
  end

  // ----------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------

  // Both outcomes are formed ahead of bin_valid, which arrives late in
  // the cycle, and bin_valid only selects between them.
  assign last_if_accept = ~restart & (next_carrier == LAST_CARRIER - 12'd1);

  assign ready_if_hold   = input_enable & ~buffer_busy[target] & (~carrier_last | last_bin_allowed);
  assign ready_if_accept = input_enable & ~buffer_busy[target_after] & (~last_if_accept | last_bin_allowed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_ready <= 1'b0;
    end else if (accept) begin
      bin_ready <= ready_if_accept;
    end else begin
      bin_ready <= ready_if_hold;
    end
  end

  // ----------------------------------------------------------------
  // Write to the symbol buffer
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable    <= 1'b0;
      symbol_written  <= 1'b0;
      input_restarted <= 1'b0;
    end else begin
      write_enable    <= accept;
      symbol_written  <= accept & carrier_last;
      input_restarted <= accept & restart;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      write_index  <= 12'd0;
    end else if (accept) begin
      write_buffer <= target;
      write_index  <= carrier;
    end
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= bin_data;
  end

  assign written_buffer = write_buffer;

  // ----------------------------------------------------------------
  // Buffer state
  // ----------------------------------------------------------------

  // The last bin's buffer stays filling until the sequencer marks it busy
  // one edge later, so that its state never reads free in between.
  assign buffer_filling = (partial ? {target, ~target} : 2'b00)
                        | (symbol_written ? {written_buffer, ~written_buffer} : 2'b00);

endmodule
