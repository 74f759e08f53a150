// ============================================================================
// async_fifo.sv
// Gray-pointer FIFO between two asynchronous clocks
// ============================================================================

module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             test_mode,

  // Write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_empty,
  output logic             wr_peer_reset,

  // Read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_peer_reset
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  logic [WIDTH-1:0]    storage [DEPTH];

  logic [PTR_BITS-1:0] wr_binary;
  logic [PTR_BITS-1:0] wr_binary_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] rd_gray_sync;
  logic                wr_push;

  logic [PTR_BITS-1:0] rd_binary;
  logic [PTR_BITS-1:0] rd_binary_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] wr_gray_sync;
  logic                rd_pop;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each side is held in reset while the other side is, so both pointers
  // and both synchronizers restart from zero together.
  logic wr_peer_rst_n;
  logic rd_peer_rst_n;
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  reset_sync u_wr_peer_reset (
    .clk        (wr_clk),
    .rst_n      (rd_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (wr_peer_rst_n)
  );

  reset_sync u_rd_peer_reset (
    .clk        (rd_clk),
    .rst_n      (wr_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (rd_peer_rst_n)
  );

  assign wr_side_rst_n = wr_rst_n & wr_peer_rst_n;
  assign rd_side_rst_n = rd_rst_n & rd_peer_rst_n;
  assign wr_peer_reset = ~wr_peer_rst_n;
  assign rd_peer_reset = ~rd_peer_rst_n;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign wr_push        = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
  end

  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : gen_rd_sync
    sync_cell u_sync (
      .clk   (wr_clk),
      .rst_n (wr_side_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_sync[bit_index])
    );
  end

  // Full when the pointers differ only in their two top Gray bits
  assign wr_full  = (wr_gray ^ rd_gray_sync) == {2'b11, {(PTR_BITS - 2){1'b0}}};
  assign wr_empty = wr_gray == rd_gray_sync;

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign rd_pop         = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < PTR_BITS; bit_index++) begin : gen_wr_sync
    sync_cell u_sync (
      .clk   (rd_clk),
      .rst_n (rd_side_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_sync[bit_index])
    );
  end

  assign rd_empty = rd_gray == wr_gray_sync;

  // Entries are stable once the write pointer that covers them is seen
  assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];

endmodule
