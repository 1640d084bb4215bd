// ----------------------------------------------------------------
// pin_monitors.sv  Monitors of SRAM pins, clock gates and the loop
// ----------------------------------------------------------------
`timescale 1ns / 1ps

// ----------------------------------------------------------------
// Records
// ----------------------------------------------------------------
// The monitors post what they sample at the falling clk edge, and the
// judge bound to the top module weighs it at the next rising edge.
package monitor_pkg;
  realtime     clk_rise_time    = 0.0;
  realtime     hclk_rise_time   = 0.0;
  int          core_resets      = 0;

  int          macros_enabled   = 0;
  int          bank_writes      = 0;
  int          bank_reads       = 0;
  int          decision_writes  = 0;
  int          decision_reads   = 0;
  logic [63:0] bank_write_word  = '0;
  logic        bank_word_posted = 1'b0;
  logic [63:0] bank_read_word   = '0;
  logic        buffer_posted    = 1'b0;
  logic [63:0] buffer_word      = '0;

  function automatic void clear_posts();
    macros_enabled   = 0;
    bank_writes      = 0;
    bank_reads       = 0;
    decision_writes  = 0;
    decision_reads   = 0;
    bank_word_posted = 1'b0;
    buffer_posted    = 1'b0;
  endfunction
endpackage

// ----------------------------------------------------------------
// SRAM macro pins
// ----------------------------------------------------------------
// The symbol buffers tie the bit mask high and the decision memory writes
// single bytes, which tells the two kinds of macro apart.
module macro_monitor (
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic        read,
  input logic [63:0] mask,
  input logic [63:0] write_data,
  input logic [63:0] read_data
);
  import bench_pkg::fail;
  import monitor_pkg::*;

  logic bank;
  logic read_before = 1'b0;

  always @(negedge clock) begin
    bank = &mask;
    if (write && read)
      fail($sformatf("%m: A_WEN and A_REN high together"));
    else if (enable && !write && !read)
      fail($sformatf("%m: A_MEN high without A_WEN or A_REN"));
    else if (!enable && (write || read))
      fail($sformatf("%m: A_WEN or A_REN high without A_MEN"));

    if (enable) begin
      macros_enabled++;
      if (bank && write) begin
        bank_writes++;
        bank_write_word = write_data;
      end
      if (bank && read)
        bank_reads++;
      if (!bank && write)
        decision_writes++;
      if (!bank && read)
        decision_reads++;
    end

    if (bank && read_before) begin
      bank_word_posted = 1'b1;
      bank_read_word   = read_data;
    end
    read_before = enable && read && !write;
  end
endmodule

// ----------------------------------------------------------------
// Read capture of the SRAM wrapper
// ----------------------------------------------------------------
// The check starts at the first capture and starts again after each core
// reset, because the capture and A_DOUT may differ until a read has passed
// through both.
module capture_monitor (
  input logic        clock,
  input logic        enable,
  input logic        write,
  input logic [63:0] macro_data,
  input logic [63:0] captured
);
  import bench_pkg::fail;
  import monitor_pkg::*;

  logic [1:0]  read_before     = '0;
  logic [63:0] macro_before    = '0;
  logic [63:0] captured_before = '0;
  logic        known           = 1'b0;
  int          resets_seen     = 0;

  always @(negedge clock) begin
    if (resets_seen != core_resets) begin
      resets_seen = core_resets;
      known       = 1'b0;
      read_before = '0;
    end else if (known && read_before[1] && captured !== macro_before) begin
      fail($sformatf("%m: capture holds %016h, not the word %016h read at the edge before", captured,
                     macro_before));
    end else if (known && !read_before[1] && captured !== captured_before) begin
      fail($sformatf("%m: capture changed from %016h to %016h without a read", captured_before, captured));
    end

    if (read_before[1])
      known = 1'b1;
    read_before     = {read_before[0], enable && !write};
    macro_before    = macro_data;
    captured_before = captured;
  end
endmodule

// ----------------------------------------------------------------
// Read data of the symbol buffer
// ----------------------------------------------------------------
module buffer_monitor (
  input logic        clock,
  input logic [63:0] read_data
);
  import monitor_pkg::*;

  always @(negedge clock) begin
    buffer_posted = 1'b1;
    buffer_word   = read_data;
  end
endmodule

// ----------------------------------------------------------------
// Decision loop
// ----------------------------------------------------------------
// Cycle A of a carrier must use the decision that the slicer formed in
// the cycle just before it, so the loop closes in two cycles. The copies
// that drive cycle A are compared with the sliced and flagged decision of
// the previous cycle B, and cycle A never follows cycle A.
module loop_monitor (
  input logic            clock,
  input logic            rst_n,
  input logic            combined_valid,
  input logic            slice_load,
  input logic [3:0][7:0] copy_level,
  input logic [7:0]      next_re,
  input logic [7:0]      next_im,
  input logic            ahead_zero
);
  import bench_pkg::fail;

  logic [3:0][7:0] expected;
  logic            sliced_before = 1'b0;
  logic            loop_before   = 1'b0;

  always @(negedge clock) begin
    if (!rst_n) begin
      sliced_before = 1'b0;
      loop_before   = 1'b0;
    end else begin
      if (combined_valid && loop_before)
        fail($sformatf("%m: cycle A in two consecutive cycles"));
      if (combined_valid && sliced_before && copy_level !== expected)
        fail($sformatf("%m: cycle A uses %h, not the decision %h sliced in the cycle before", copy_level, expected));
      loop_before   = combined_valid;
      sliced_before = slice_load;
      for (int c = 0; c < 4; c++)
        expected[c] = ((c == 0 || c == 3) ? next_re : next_im) & {8{~ahead_zero}};
    end
  end
endmodule

// ----------------------------------------------------------------
// Clock gate output
// ----------------------------------------------------------------
// The output may rise only at the time of a rising clk or hclk edge. The
// comparison waits 1 ps so that the judge has recorded an edge of the
// same time step whatever the order of the two processes.
module gate_monitor (
  input logic gated
);
  import bench_pkg::fail;
  import monitor_pkg::*;

  realtime rise_time = 0.0;

  always @(posedge gated) begin
    rise_time = $realtime;
    #0.001;
    if (rise_time != clk_rise_time && rise_time != hclk_rise_time)
      fail($sformatf("%m: output rose at %.3f ns, %.3f ns after the last clk edge", rise_time,
                     rise_time - clk_rise_time));
  end
endmodule

// ----------------------------------------------------------------
// Judge at the top module
// ----------------------------------------------------------------
// The first edge after a core reset falls is not judged, since the reset
// may cancel an access that the monitors have already posted.
module access_judge (
  input logic        clk,
  input logic        hclk,
  input logic        rst_n,
  input logic        bin_valid,
  input logic        bin_ready,
  input logic [63:0] bin_data
);
  import bench_pkg::fail;
  import monitor_pkg::*;

  // Bins taken and bank reads at the last edges, newest first
  logic [1:0]  taken_history         = '0;
  logic [63:0] taken_word [2];
  logic [2:0]  read_history          = '0;
  logic [63:0] read_word [3];
  logic        decision_write_before = 1'b0;
  logic        buffer_known          = 1'b0;
  logic [63:0] buffer_before         = '0;
  int          resets_judged         = 0;
  logic        fresh;
  logic        taken;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  always @(negedge rst_n)
    core_resets++;

  always @(posedge clk) begin
    fresh         = resets_judged != core_resets;
    resets_judged = core_resets;
    taken         = rst_n && bin_valid && bin_ready;
    if (bank_word_posted)
      read_word[0] = bank_read_word;

    if (fresh || !rst_n) begin
      taken_history         = '0;
      read_history          = '0;
      decision_write_before = 1'b0;
      if (!fresh && macros_enabled != 0)
        fail($sformatf("%0d SRAMs enabled during core reset", macros_enabled));
    end else if (core_resets > 0) begin
      if (bank_writes != int'(taken_history[1]))
        fail($sformatf("%0d symbol-buffer writes at this edge, %0d bins taken two edges before", bank_writes,
                       taken_history[1]));
      else if (taken_history[1] && bank_write_word !== taken_word[1])
        fail($sformatf("symbol buffer written with %016h, the bin taken was %016h", bank_write_word,
                       taken_word[1]));

      if (bank_reads > 1)
        fail($sformatf("%0d symbol-buffer banks read at one edge", bank_reads));
      else if (bank_reads != 0 && read_history[0])
        fail("symbol-buffer banks read at two consecutive edges");

      if (decision_reads > bank_reads)
        fail("decision memory read without a symbol-buffer read");
      if (decision_writes != 0 && bank_reads != 0)
        fail("decision memory written at the edge of a symbol-buffer read");
      else if (decision_writes != 0 && decision_write_before)
        fail("decision memory written at two consecutive edges");

      if (buffer_posted && buffer_known && read_history[2] && buffer_word !== read_word[2])
        fail($sformatf("symbol buffer read data %016h, expected the word %016h read two edges before",
                       buffer_word, read_word[2]));
      else if (buffer_posted && buffer_known && !read_history[2] && buffer_word !== buffer_before)
        fail($sformatf("symbol buffer read data changed from %016h to %016h without a bank read",
                       buffer_before, buffer_word));
    end

    taken_history         = {taken_history[0], taken};
    taken_word[1]         = taken_word[0];
    taken_word[0]         = bin_data;
    read_history          = {read_history[1:0], rst_n && !fresh && bank_reads != 0};
    read_word[2]          = read_word[1];
    read_word[1]          = read_word[0];
    decision_write_before = rst_n && !fresh && decision_writes != 0;
    if (buffer_posted) begin
      buffer_before = buffer_word;
      buffer_known  = 1'b1;
    end
    clear_posts();
  end
endmodule

// ----------------------------------------------------------------
// Binds
// ----------------------------------------------------------------
// The macros and the top module remain in every view of the design. The
// wrappers remain in the RTL runs only, and the clock gate cells also in
// the flattened RTL of the mutation check, but not in the netlists.
bind ici_canceller access_judge u_access_judge (
  .clk       (clk),
  .hclk      (hclk),
  .rst_n     (rst_n),
  .bin_valid (bin_valid),
  .bin_ready (bin_ready),
  .bin_data  (bin_data)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_monitor u_macro_monitor (
  .clock      (A_CLK),
  .enable     (A_MEN),
  .write      (A_WEN),
  .read       (A_REN),
  .mask       (A_BM),
  .write_data (A_DIN),
  .read_data  (A_DOUT)
);

bind sram_512x64 capture_monitor u_capture_monitor (
  .clock      (clk),
  .enable     (enable),
  .write      (write),
  .macro_data (u_macro.A_DOUT),
  .captured   (read_data)
);

bind symbol_buffer buffer_monitor u_buffer_monitor (
  .clock     (clk),
  .read_data (read_data)
);

bind slicer loop_monitor u_loop_monitor (
  .clock          (clk),
  .rst_n          (rst_n),
  .combined_valid (combined_valid),
  .slice_load     (slice_load),
  .copy_level     (copy_level),
  .next_re        (next_re),
  .next_im        (next_im),
  .ahead_zero     (ahead_zero)
);

bind sg13g2_slgcp_1 gate_monitor u_gate_monitor (
  .gated (GCLK)
);
