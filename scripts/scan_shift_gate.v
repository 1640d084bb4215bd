// ----------------------------------------------------------------
// scan_shift_gate.v  Clock gate model for the scan shift run
// ----------------------------------------------------------------

// The Liberty reader leaves this cell out, since its state is a
// statetable. The latch is open while CLK is low, as the table says.
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input  GATE;
  input  SCE;
  input  CLK;
  output GCLK;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
