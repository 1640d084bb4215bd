// ----------------------------------------------------------------
// scan_shift.sv  Shift bench for every scan chain of the netlist
// ----------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift;

  localparam int CHAINS      = 8;
  localparam int CLK_CHAINS  = 7;
  localparam int WINDOW      = 64;
  localparam int MAX_CYCLES  = 16384;
  localparam real HALF       = 20.0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ahb_hresetn = 1'b1;
  logic [63:0] bin_data = '0;
  logic        bin_valid = 1'b0;
  logic        bin_ready;
  logic [37:0] sym_data;
  logic        sym_valid;
  logic        sym_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ici_canceller dut (.*);

  // Pattern and response, indexed by rising edges of the chain's clock
  logic [MAX_CYCLES-1:0] driven [CHAINS];
  logic [MAX_CYCLES-1:0] seen   [CHAINS];
  logic [30:0] prbs [CHAINS];

  int clk_flops;
  int hclk_flops;
  int cycles;
  int lengths [CHAINS];
  int unknown [CHAINS];
  bit started = 1'b0;
  bit clk_done = 1'b0;
  bit hclk_done = 1'b0;

  // PRBS31, one seed per chain, so that a chain returning another
  // chain's pattern is caught
  function automatic logic next_bit(int chain);
    logic bit_out;
    bit_out = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], bit_out};
    return bit_out;
  endfunction

  // Drives the chains of one clock on its low phase, after sampling their
  // outputs, so that sample n holds the output after rising edge n.
  task automatic shift(input int first, input int last);
    int edges;
    int chain;
    for (edges = 0; edges <= cycles; edges++) begin
      for (chain = first; chain <= last; chain++) begin
        if (edges > 0) seen[chain][edges] = scan_out[chain];
        driven[chain][edges] = next_bit(chain);
        scan_in[chain] = driven[chain][edges];
      end
      #(HALF);
      if (first == 0) clk = 1'b1; else hclk = 1'b1;
      #(HALF);
      if (first == 0) clk = 1'b0; else hclk = 1'b0;
    end
  endtask

  // Both clocks at the shift period, out of phase
  initial begin
    wait (started);
    #5.0 shift(0, CLK_CHAINS - 1);
    clk_done = 1'b1;
  end

  initial begin
    wait (started);
    #18.0 shift(CLK_CHAINS, CHAINS - 1);
    hclk_done = 1'b1;
  end

  // Smallest lag at which the response equals the pattern to the end of
  // the run, over at least a window of samples; 0 when there is none
  function automatic int measured_length(int chain);
    int lag;
    int sample;
    for (lag = 1; lag <= cycles - WINDOW; lag++) begin
      for (sample = lag; sample <= cycles; sample++) begin
        if (seen[chain][sample] !== driven[chain][sample - lag]) break;
      end
      if (sample > cycles) return lag;
    end
    return 0;
  endfunction

  function automatic int unknown_after(int chain, int flush);
    int count;
    int sample;
    count = 0;
    for (sample = flush; sample <= cycles; sample++) begin
      if (seen[chain][sample] !== 1'b0 && seen[chain][sample] !== 1'b1) count++;
    end
    return count;
  endfunction

  initial begin
    int shortest;
    int longest;
    int total;
    int failed;
    string clock_name;
    string expected;
    string result;

    if (!$value$plusargs("clk_flops=%d", clk_flops) || !$value$plusargs("hclk_flops=%d", hclk_flops)) begin
      $display("FAIL scan shift: the flop counts by clock are missing");
      $finish;
    end
    shortest = clk_flops / CLK_CHAINS;
    longest  = (clk_flops + CLK_CHAINS - 1) / CLK_CHAINS;
    cycles   = 2 * (longest > hclk_flops ? longest : hclk_flops) + WINDOW;
    if (cycles >= MAX_CYCLES) begin
      $display("FAIL scan shift: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) prbs[chain] = 31'h1234567 + 31'h0f0f0f1 * (chain + 1);

    started = 1'b1;
    wait (clk_done && hclk_done);

    // Lengths against the flop counts
    $display("%-6s %-6s %-7s %-10s %-8s %s", "chain", "clock", "length", "expected", "unknown", "result");
    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = measured_length(chain);
      unknown[chain] = unknown_after(chain, lengths[chain] > 0 ? lengths[chain] : longest);
      if (chain < CLK_CHAINS) begin
        clock_name = "clk";
        expected = $sformatf("%0d..%0d", shortest, longest);
        total += lengths[chain];
        result = (lengths[chain] >= shortest && lengths[chain] <= longest && unknown[chain] == 0) ? "PASS" : "FAIL";
      end else begin
        clock_name = "hclk";
        expected = $sformatf("%0d", hclk_flops);
        result = (lengths[chain] == hclk_flops && unknown[chain] == 0) ? "PASS" : "FAIL";
      end
      $display("%-6d %-6s %-7d %-10s %-8d %s", chain, clock_name, lengths[chain], expected, unknown[chain], result);
      if (result != "PASS") failed++;
    end
    $display("clk chains hold %0d flops of %0d on clk, chain %0d holds %0d of %0d on hclk", total, clk_flops,
             CHAINS - 1, lengths[CHAINS - 1], hclk_flops);
    if (total != clk_flops) failed++;

    if (failed)
      $display("FAIL scan shift: %0d faults over %0d chains, %0d cycles", failed, CHAINS, cycles);
    else
      $display("PASS scan shift: %0d chains, %0d flops, %0d cycles", CHAINS, clk_flops + hclk_flops, cycles);
    $finish;
  end

endmodule
