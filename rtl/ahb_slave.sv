// ----------------------------------------------------------------
// ahb_slave.sv  AHB-Lite slave with handshake to the core
// ----------------------------------------------------------------

module ahb_slave #(
  parameter int Q = 2
) (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are served alike, so only bit 1 is decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Bits 31:26 belong to no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  output logic        request,
  output logic        access_write,
  output logic [3:0]  access_address,
  output logic [25:0] access_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_interrupt
);

  localparam logic [11:0] MAPPED_END = 12'(32 + 8 * Q);

  logic       acknowledge_seen;
  logic       core_running;
  logic       interrupt_seen;

  logic       address_valid;
  logic       address_error;
  logic       start;
  logic       raise_direct;
  logic       raise_pending;
  logic       complete;
  logic       abort;

  logic       pending;
  logic       phase_write;
  logic [3:0] phase_address;

  logic       write_data_enable;
  logic       write_data_clk;
  logic       read_data_enable;
  logic       read_data_clk;

  // ----------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------

  // Reset to busy, so no request is raised before the core's
  // acknowledge has been seen low after a fabric reset.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Samples the core reset level and is reset by neither reset, so the
  // slave sees the core in reset exactly as long as it is.
  sync_cell #(
    .HAS_RESET (1'b0)
  ) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  sync_cell u_irq_sync (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (core_interrupt),
    .q     (interrupt_seen)
  );

  // ----------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------

  assign address_valid = ahb_hsel & ahb_hready & ahb_htrans[1];

  assign address_error = (ahb_hsize != 3'b010)
                       | (ahb_haddr[1:0] != 2'b00)
                       | (ahb_haddr >= MAPPED_END);

  assign start = address_valid & ~address_error;

  // ----------------------------------------------------------------
  // Handshake control
  // ----------------------------------------------------------------

  // A transfer that meets the core in reset waits one cycle before its
  // ERROR, so that one started as the core leaves reset is served.
  assign raise_direct  = start & ~ahb_hwrite & ~acknowledge_seen & core_running;
  assign raise_pending = pending & ~request & ~acknowledge_seen & core_running;
  assign complete      = pending & request & acknowledge_seen;
  assign abort         = pending & ~core_running;

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      pending       <= 1'b0;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (complete) begin
      pending       <= 1'b0;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else if (abort) begin
      pending       <= 1'b0;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else if (pending) begin
      request       <= request | raise_pending;
    end else if (ahb_hresp & ~ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (address_valid & address_error) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else if (address_valid) begin
      pending       <= 1'b1;
      request       <= raise_direct;
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end
  end

  // Transfer waiting for the handshake
  always_ff @(posedge hclk) begin
    if (start) begin
      phase_write   <= ahb_hwrite;
      phase_address <= ahb_haddr[5:2];
    end
  end

  // ----------------------------------------------------------------
  // Crossing registers
  // ----------------------------------------------------------------

  // Left out of the fabric reset, so a write that the core has already
  // seen completes whole. They load only when a request is raised.
  always_ff @(posedge hclk) begin
    if (raise_direct) begin
      access_write   <= 1'b0;
      access_address <= ahb_haddr[5:2];
    end else if (raise_pending) begin
      access_write   <= phase_write;
      access_address <= phase_address;
    end
  end

  assign write_data_enable = raise_pending & phase_write;

  clock_gate u_write_data_gate (
    .clk       (hclk),
    .enable    (write_data_enable),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    access_write_data <= ahb_hwdata[25:0];
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  assign read_data_enable = complete & ~access_write;

  clock_gate u_read_data_gate (
    .clk       (hclk),
    .enable    (read_data_enable),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_data;
    end
  end

  // ----------------------------------------------------------------
  // Interrupt
  // ----------------------------------------------------------------

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= interrupt_seen;
    end
  end

endmodule
