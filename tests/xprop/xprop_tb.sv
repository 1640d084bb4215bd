// ----------------------------------------------------------------
// xprop_tb.sv  Four-state check of control outputs after reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        ahb_hresetn;
  logic [63:0] bin_data;
  logic        bin_valid;
  logic        bin_ready;
  logic [37:0] sym_data;
  logic        sym_valid;
  logic        sym_ready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  integer      errors = 0;
  integer      cycle;

  ici_canceller dut (.*);

  always #4.1015 clk = ~clk;
  always #8.333 hclk = ~hclk;

  // Control outputs
  task automatic check_known(input string when);
    if ((^{bin_ready, sym_valid, ahb_hreadyout, ahb_hresp, irq}) === 1'bx) begin
      $display("XPROP FAIL %s at %0t: bin_ready=%b sym_valid=%b hreadyout=%b hresp=%b irq=%b",
               when, $time, bin_ready, sym_valid, ahb_hreadyout, ahb_hresp, irq);
      errors = errors + 1;
    end
  endtask

  initial begin
    // Unknown inputs until reset, as after power-up
    rst_n       = 1'bx;
    ahb_hresetn = 1'bx;
    bin_data    = 'x;
    bin_valid   = 1'bx;
    sym_ready   = 1'bx;
    ahb_hsel    = 1'bx;
    ahb_haddr   = 'x;
    ahb_htrans  = 'x;
    ahb_hwrite  = 1'bx;
    ahb_hsize   = 'x;
    ahb_hwdata  = 'x;
    ahb_hready  = 1'bx;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = 'x;
    #50;

    // Both resets at their minimum length of four hclk cycles
    rst_n       = 1'b0;
    ahb_hresetn = 1'b0;
    bin_valid   = 1'b0;
    sym_ready   = 1'b1;
    ahb_hsel    = 1'b0;
    ahb_htrans  = 2'b00;
    ahb_hready  = 1'b1;
    repeat (4) @(posedge hclk);
    #1;
    check_known("in reset");
    rst_n       = 1'b1;
    ahb_hresetn = 1'b1;

    // Idle after reset, with data inputs still unknown
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(posedge clk);
      #1;
      check_known("after reset");
    end

    // One read of ID
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b1;
    ahb_haddr  = 12'h000;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
      @(posedge hclk);
      #1;
      check_known("during a read");
    end

    if (errors == 0)
      $display("XPROP PASS");
    $finish;
  end

endmodule
