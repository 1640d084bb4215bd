// ----------------------------------------------------------------
// reset_sync.sv  Core reset synchronizer with scan bypass
// ----------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic meta;
  logic released;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Scan bypass
  assign rst_n_sync = scan_mode ? rst_n : released;

endmodule
