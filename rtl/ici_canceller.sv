// ----------------------------------------------------------------
// ici_canceller.sv  Doppler-diversity ICI canceller top level
// ----------------------------------------------------------------

module ici_canceller #(
  parameter int Q = 1
) (
  input  logic        clk,
  // Also sampled as a level by the fabric side
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [63:0] bin_data,
  input  logic        bin_valid,
  output logic        bin_ready,

  output logic [37:0] sym_data,
  output logic        sym_valid,
  input  logic        sym_ready,

  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int CS_WIDTH = $clog2(Q*65536 + 1) + 1;
  localparam int GS_WIDTH = $clog2((2*Q+1)*32768 + 1);
  localparam int U_WIDTH  = $clog2((2*Q+1)*64*(4096+18432*Q) + 36*Q*65536 + 1) + 1;

  // ----------------------------------------------------------------
  // Nets
  // ----------------------------------------------------------------

  // Resets
  logic                      rst_n_sync;

  // Bin writer and symbol buffer
  logic                      write_enable;
  logic                      write_buffer;
  logic [11:0]               write_index;
  logic [63:0]               write_data;
  logic                      symbol_written;
  logic                      written_buffer;
  logic [1:0]                buffer_filling;
  logic                      input_restarted;

  // Sequencer
  logic [1:0]                buffer_busy;
  logic                      last_bin_allowed;
  logic                      read_enable;
  logic                      read_buffer;
  logic [11:0]               read_index;
  logic [63:0]               read_data;
  logic                      busy;
  logic [1:0]                current_pass;

  // Registers
  logic                      input_enable;
  logic                      count_restart;
  logic [5:0]                layer_mod;
  logic [25:0]               layer_map;
  logic [2*Q*20-1:0]         kernel_taps;
  logic                      symbol_done;
  logic                      core_interrupt;

  // Register access from the fabric clock
  logic                      request;
  logic                      access_write;
  logic [3:0]                access_address;
  logic [25:0]               access_write_data;
  logic                      acknowledge;
  logic [31:0]               register_data;

  // Window entry
  logic                      entry_valid;
  logic                      entry_absent;
  logic [1:0]                entry_pass;
  logic [11:0]               entry_index;
  logic [3:0]                entry_segment;
  logic                      symbol_start;
  logic                      decision_read_enable;
  logic                      credit_return;
  logic                      credit_release;

  // Coefficients
  logic                      slope_valid;
  logic                      slope_absent;
  logic [11:0]               slope_index;
  logic [17:0]               slope;
  logic [2*Q-1:0][19:0]      leakage;

  // Window
  logic [63:0]               decision_word;
  logic [4*Q:0][2*Q:0][19:0] window_coefficients;
  logic [2*Q-1:0][2*Q-1:0][29:0] window_products;
  logic [2*Q:0][23:0]        window_bins;
  logic                      issue_valid;
  logic [11:0]               issue_index;
  logic [1:0]                issue_pass;
  logic [1:0]                issue_type;
  logic [1:0]                issue_modulation;
  logic [1:0]                issue_layer;
  logic                      issue_first;
  logic                      issue_last;

  // Decision loop
  logic [7:0]                feedback_level;
  logic [2:0]                feedback_index;
  logic                      feedback_write;
  logic                      coupling_valid;
  logic [1:0][CS_WIDTH-1:0]  coupling_c1s;
  logic [GS_WIDTH-1:0]       coupling_gs;
  logic [9:0]                coupling_csw;
  logic [11:0]               coupling_index;
  logic [1:0]                coupling_pass;
  logic [1:0]                coupling_type;
  logic [1:0]                coupling_modulation;
  logic [1:0]                coupling_layer;
  logic                      coupling_first;
  logic                      coupling_last;
  logic                      combined_valid;
  logic [1:0][U_WIDTH-1:0]   combined_w;

  // Slicer result
  logic                      result_valid;
  logic [1:0][U_WIDTH-1:0]   result_u;
  logic [GS_WIDTH-1:0]       result_gs;
  logic [9:0]                result_csw;
  logic [1:0]                result_layer;
  logic                      result_first;
  logic                      result_last;

  // ----------------------------------------------------------------
  // Reset and scan
  // ----------------------------------------------------------------

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_sync)
  );

  assign scan_out = 8'd0;

  // ----------------------------------------------------------------
  // Input and symbol buffers
  // ----------------------------------------------------------------

  bin_writer u_bin_writer (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .bin_data         (bin_data),
    .bin_valid        (bin_valid),
    .bin_ready        (bin_ready),
    .input_enable     (input_enable),
    .count_restart    (count_restart),
    .buffer_busy      (buffer_busy),
    .last_bin_allowed (last_bin_allowed),
    .write_enable     (write_enable),
    .write_buffer     (write_buffer),
    .write_index      (write_index),
    .write_data       (write_data),
    .symbol_written   (symbol_written),
    .written_buffer   (written_buffer),
    .buffer_filling   (buffer_filling),
    .input_restarted  (input_restarted)
  );

  symbol_buffer u_symbol_buffer (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_buffer (write_buffer),
    .write_index  (write_index),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_buffer  (read_buffer),
    .read_index   (read_index),
    .read_data    (read_data)
  );

  // ----------------------------------------------------------------
  // Pipeline
  // ----------------------------------------------------------------

  pass_sequencer #(
    .Q (Q)
  ) u_pass_sequencer (
    .rst_n (rst_n_sync),
    .*
  );

  carrier_window #(
    .Q (Q)
  ) u_carrier_window (
    .rst_n (rst_n_sync),
    .*
  );

  coefficient_generator #(
    .Q (Q)
  ) u_coefficient_generator (
    .rst_n (rst_n_sync),
    .*
  );

  combiner #(
    .Q (Q)
  ) u_combiner (
    .rst_n (rst_n_sync),
    .*
  );

  slicer #(
    .Q (Q)
  ) u_slicer (
    .rst_n (rst_n_sync),
    .*
  );

  output_formatter #(
    .Q (Q)
  ) u_output_formatter (
    .rst_n (rst_n_sync),
    .*
  );

  // ----------------------------------------------------------------
  // Registers and bus
  // ----------------------------------------------------------------

  register_file #(
    .Q (Q)
  ) u_register_file (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .request           (request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .acknowledge       (acknowledge),
    .read_data         (register_data),
    .interrupt         (core_interrupt),
    .symbol_done       (symbol_done),
    .input_restarted   (input_restarted),
    .busy              (busy),
    .current_pass      (current_pass),
    .buffer_busy       (buffer_busy),
    .buffer_filling    (buffer_filling),
    .input_enable      (input_enable),
    .count_restart     (count_restart),
    .layer_mod         (layer_mod),
    .layer_map         (layer_map),
    .kernel_taps       (kernel_taps)
  );

  ahb_slave #(
    .Q (Q)
  ) u_ahb_slave (
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .request           (request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .acknowledge       (acknowledge),
    .read_data         (register_data),
    .core_interrupt    (core_interrupt)
  );

endmodule
