// ----------------------------------------------------------------
// sync_cell.sv  Two-flop synchronizer for one level
// ----------------------------------------------------------------

module sync_cell #(
  parameter bit RESET_VALUE = 1'b0,
  parameter bit HAS_RESET   = 1'b1
) (
  input  logic clk,
  // Left open when HAS_RESET is 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic d,
  output logic q
);

  logic meta;

  generate
    if (HAS_RESET) begin : g_reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          meta <= RESET_VALUE;
          q    <= RESET_VALUE;
        end else begin
          meta <= d;
          q    <= meta;
        end
      end
    end else begin : g_no_reset
      always_ff @(posedge clk) begin
        meta <= d;
        q    <= meta;
      end
    end
  endgenerate

endmodule
