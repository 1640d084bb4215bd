// ----------------------------------------------------------------
// symbol_buffer.sv  Two ping-pong symbol buffers of six banks
// ----------------------------------------------------------------

module symbol_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic        write_buffer,
  input  logic [11:0] write_index,
  input  logic [63:0] write_data,

  input  logic        read_enable,
  input  logic        read_buffer,
  input  logic [11:0] read_index,
  output logic [63:0] read_data
);

  localparam int BANKS = 6;

  logic [2*BANKS-1:0] bank_write;
  logic [2*BANKS-1:0] bank_read;
  logic [2*BANKS-1:0] read_select;
  logic [2*BANKS-1:0] data_select;
  logic [63:0]        bank_data [2*BANKS];
  logic [63:0]        selected_data;
  logic               data_valid;
  logic               read_data_clk;

  // ----------------------------------------------------------------
  // Bank decode
  // ----------------------------------------------------------------

  // Bank b of buffer u is macro 6u+b and holds carriers 512b to 512b+511.
  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_write[BANKS*u+b] = write_enable & (write_buffer == u[0]) & (write_index[11:9] == b[2:0]);
        bank_read[BANKS*u+b]  = read_enable & (read_buffer == u[0]) & (read_index[11:9] == b[2:0]);
      end
    end
  end

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  generate
    for (genvar m = 0; m < 2 * BANKS; m++) begin : g_bank
      logic [8:0] address;

      // A write and a read never meet in one bank, because the writer
      // never fills the buffer that is being read.
      assign address = bank_write[m] ? write_index[8:0] : read_index[8:0];

      sram_512x64 u_sram (
        .clk        (clk),
        .enable     (bank_write[m] | bank_read[m]),
        .write      (bank_write[m]),
        .address    (address),
        .write_data (write_data),
        .write_mask ({64{1'b1}}),
        .read_data  (bank_data[m])
      );
    end
  endgenerate

  // ----------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
      data_select <= '0;
    end else begin
      read_select <= bank_read;
      data_select <= read_select;
    end
  end

  assign data_valid = |data_select;

  always_comb begin
    selected_data = 64'd0;
    for (int m = 0; m < 2 * BANKS; m++) begin
      selected_data = selected_data | (bank_data[m] & {64{data_select[m]}});
    end
  end

  clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= selected_data;
  end

endmodule
