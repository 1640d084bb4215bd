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
  localparam int PAIRS = 2 * (BANKS / 2);

  logic [2*BANKS-1:0] bank_write;
  logic [2*BANKS-1:0] bank_read;
  logic [2*BANKS-1:0] read_select;
  logic [2*BANKS-1:0] capture_select;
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
  // Pair registers
  // ----------------------------------------------------------------

  // Macros 2p and 2p+1 face one channel, which holds the registers of
  // pair p, so that the decode has a whole cycle to reach a far pair.
  // The address and write flag load only on the pair's own accesses,
  // which also keeps flat synthesis from merging the copies, and keep
  // gives their flops these names rather than the macro pins'.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic                  pair_access;
    logic                  pair_written;
    logic [1:0]            pair_enable;
    (* keep *) logic       pair_write;
    (* keep *) logic [8:0] pair_address;

    assign pair_access  = |(bank_write[2*p +: 2] | bank_read[2*p +: 2]);
    assign pair_written = |bank_write[2*p +: 2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_enable <= '0;
      end else begin
        pair_enable <= bank_write[2*p +: 2] | bank_read[2*p +: 2];
      end
    end

    // A write and a read never meet in one pair, because both banks
    // belong to one buffer and the writer never fills the buffer that
    // is being read.
    always_ff @(posedge clk) begin
      if (pair_access) begin
        pair_write   <= pair_written;
        pair_address <= pair_written ? write_index[8:0] : read_index[8:0];
      end
    end
  end

  // Write data, one register a buffer column
  for (genvar u = 0; u < 2; u++) begin : g_column
    logic                   column_clk;
    (* keep *) logic [63:0] column_write_data;

    clock_gate u_column_gate (
      .clk       (clk),
      .enable    (write_enable & (write_buffer == u[0])),
      .scan_en   (scan_en),
      .gated_clk (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_write_data <= write_data;
    end
  end

  // ----------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------

  for (genvar m = 0; m < 2 * BANKS; m++) begin : g_bank
    sram_512x64 u_sram (
      .clk        (clk),
      .enable     (g_pair[m/2].pair_enable[m%2]),
      .write      (g_pair[m/2].pair_write),
      .address    (g_pair[m/2].pair_address),
      .write_data (g_column[m/BANKS].column_write_data),
      .write_mask ({64{1'b1}}),
      .read_data  (bank_data[m])
    );
  end

  // ----------------------------------------------------------------
  // Read return
  // ----------------------------------------------------------------

  // The banks are accessed one cycle after the decode, so the select
  // runs three stages to meet the captured data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select    <= '0;
      capture_select <= '0;
      data_select    <= '0;
    end else begin
      read_select    <= bank_read;
      capture_select <= read_select;
      data_select    <= capture_select;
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
