// ============================================================================
// buffer_bank.sv
// One buffer bank SRAM with capture register and BIST collar
// ============================================================================

module buffer_bank
  import chachani_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_bist_n,
  output logic                 clock_request,
  input  logic                 write_en,
  input  logic [CELL_BITS-1:0] write_row,
  input  logic [63:0]          write_data,
  input  logic                 read_en,
  input  logic [CELL_BITS-1:0] read_row,
  output logic [63:0]          read_data,
  input  logic                 bist_mode,
  input  logic                 bist_enable,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [8:0]           bist_address,
  input  logic [63:0]          bist_data,
  input  logic                 bist_compare,
  input  logic [63:0]          bist_expect,
  input  logic                 bist_clear,
  output logic                 bist_fail
);

  // ==========================================================================
  // SRAM
  // ==========================================================================

  logic [63:0] ram_data;

  // Reads and writes never meet in one cycle, because the write arbiter
  // holds back a write to the bank being read
  sram_512x64 u_ram (
    .clk             (clk),
    .enable          (write_en | read_en),
    .write           (write_en),
    .read            (read_en),
    .address         (write_en ? write_row : read_row),
    .write_data      (write_data),
    .read_data       (ram_data),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_data)
  );

  // ==========================================================================
  // Capture register
  // ==========================================================================

  logic        read_pending;
  logic        captured;
  logic [63:0] capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      captured     <= 1'b0;
    end else begin
      read_pending <= read_en;
      captured     <= read_pending;
    end
  end

  // A_DOUT arrives late in the cycle, so it feeds these flops and nothing
  // else. BIST captures every cycle and picks its reads with bist_compare.
  always_ff @(posedge clk) begin
    if (read_pending | bist_mode) begin
      capture <= ram_data;
    end
  end

  assign read_data = capture & {64{captured}};

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic mismatch;

  assign mismatch = |(capture ^ bist_expect);

  always_ff @(posedge clk or negedge rst_bist_n) begin
    if (!rst_bist_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // ==========================================================================
  // Clock request
  // ==========================================================================

  assign clock_request = write_en | read_en | read_pending | captured | bist_mode;

endmodule
