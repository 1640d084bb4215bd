// ----------------------------------------------------------------
// pass_sequencer.sv  Read stream, passes, buffers and output credits
// ----------------------------------------------------------------

module pass_sequencer #(
  parameter int Q = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Bin writer
  input  logic        symbol_written,
  input  logic        written_buffer,
  output logic [1:0]  buffer_busy,
  output logic        last_bin_allowed,

  // Symbol buffer read
  output logic        read_enable,
  output logic        read_buffer,
  output logic [11:0] read_index,

  // Window entry stream
  output logic        entry_valid,
  output logic        entry_absent,
  output logic [1:0]  entry_pass,
  output logic [11:0] entry_index,
  output logic [3:0]  entry_segment,
  output logic        symbol_start,

  // Decision memory read ahead
  output logic        decision_read_enable,

  // Output credits
  input  logic        credit_return,
  input  logic        credit_release,

  // Status
  output logic        busy,
  output logic [1:0]  current_pass
);

  localparam int          LAST_CARRIER     = 2808;
  localparam int          LAST_ENTRY       = LAST_CARRIER + 2*Q;
  localparam int          SEGMENT_CARRIERS = 216;
  localparam logic [5:0]  FIFO_CREDITS     = 6'd32;

  logic        phase;
  logic        running;
  logic        pending;
  logic        pending_buffer;
  logic [1:0]  pass;
  logic [11:0] entry;
  logic [7:0]  segment_count;
  logic [3:0]  segment;
  logic [5:0]  credits;
  logic [2:0]  start_wait;

  logic        entry_is_absent;
  logic        credit_needed;
  logic        advance;
  logic        start;
  logic        last_read;
  logic        pending_next;
  logic        running_next;
  logic [2:0]  start_wait_next;

  // ----------------------------------------------------------------
  // Slot phase
  // ----------------------------------------------------------------

  // Requests leave on even cycles only, so the decision memory writes,
  // which follow at a fixed odd distance, never meet a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // ----------------------------------------------------------------
  // Advance and start
  // ----------------------------------------------------------------

  assign entry_is_absent = entry > 12'(LAST_CARRIER);
  assign credit_needed   = (pass == 2'd3) & ~entry_is_absent;
  assign advance         = phase & running & (~credit_needed | (credits != 6'd0));
  assign start           = phase & ~running & pending & (start_wait == 3'd0);
  assign last_read       = read_enable & (entry_pass == 2'd3) & (entry_index == 12'(LAST_CARRIER));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      pass          <= 2'd0;
      entry         <= '0;
      segment_count <= '0;
      segment       <= '0;
      read_buffer   <= 1'b0;
    end else if (start) begin
      running       <= 1'b1;
      pass          <= 2'd1;
      entry         <= '0;
      segment_count <= '0;
      segment       <= '0;
      read_buffer   <= pending_buffer;
    end else if (advance) begin
      if (entry == 12'(LAST_ENTRY)) begin
        running       <= pass != 2'd3;
        pass          <= pass + 2'd1;
        entry         <= '0;
        segment_count <= '0;
        segment       <= '0;
      end else begin
        entry <= entry + 12'd1;
        if ((segment_count == 8'(SEGMENT_CARRIERS - 1)) && (segment != 4'd12)) begin
          segment_count <= '0;
          segment       <= segment + 4'd1;
        end else begin
          segment_count <= segment_count + 8'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Requests, one cycle long
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable          <= 1'b0;
      entry_valid          <= 1'b0;
      symbol_start         <= 1'b0;
      decision_read_enable <= 1'b0;
    end else begin
      read_enable          <= advance & ~entry_is_absent;
      entry_valid          <= advance;
      symbol_start         <= advance & (pass == 2'd1) & (entry == 12'd0);
      decision_read_enable <= advance & ~entry_is_absent & (pass != 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_index    <= entry;
      entry_absent  <= entry_is_absent;
      entry_pass    <= pass;
      entry_index   <= entry;
      entry_segment <= segment;
    end
  end

  // ----------------------------------------------------------------
  // Symbols and buffers
  // ----------------------------------------------------------------

  assign pending_next    = symbol_written | (pending & ~start);
  assign running_next    = start | (running & ~(advance & (entry == 12'(LAST_ENTRY)) & (pass == 2'd3)));
  assign start_wait_next = last_read ? 3'd7 : start_wait - 3'(start_wait != 3'd0);

  // A last bin is taken only when its symbol can start at once, that is
  // after the previous symbol has issued its last carrier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending          <= 1'b0;
      pending_buffer   <= 1'b0;
      start_wait       <= '0;
      last_bin_allowed <= 1'b0;
    end else begin
      pending          <= pending_next;
      start_wait       <= start_wait_next;
      last_bin_allowed <= ~pending_next & ~running_next & (start_wait_next == 3'd0);
      if (symbol_written) begin
        pending_buffer <= written_buffer;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_busy[b] <= 1'b0;
      end else if (symbol_written && (written_buffer == b[0])) begin
        buffer_busy[b] <= 1'b1;
      end else if (last_read && (read_buffer == b[0])) begin
        buffer_busy[b] <= 1'b0;
      end
    end
  end

  assign busy         = running | pending;
  assign current_pass = running ? pass : 2'd0;

  // ----------------------------------------------------------------
  // Output credits
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= FIFO_CREDITS;
    end else begin
      credits <= credits - {5'd0, advance & credit_needed} + {5'd0, credit_release} + {5'd0, credit_return};
    end
  end

endmodule
