// ============================================================================
// tx_reader.sv
// Cell chain walk from buffer words to transmit bytes
// ============================================================================

module tx_reader
  import chachani_pkg::*;
#(
  // The instance index only names the unit, so no logic depends on it
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                              clk,
  input  logic                              rst_n,
  output logic                              clock_request,
  input  logic                              tx_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  descriptor_t                       tx_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              tx_resend,
  output logic                              tx_idle,
  output logic                              tx_valid,
  output logic [7:0]                        tx_data,
  output logic                              tx_last,
  output logic                              tx_bad,
  input  logic                              tx_ready,
  input  logic [PORTS-1:0]                  wr_busy,
  input  logic [PORTS-1:0][CELL_BITS-1:0]   wr_head,
  input  logic [PORTS-1:0][LENGTH_BITS-1:0] wr_bytes,
  output logic                              rd_req,
  output logic [2:0]                        rd_bank,
  output logic [CELL_BITS-1:0]              rd_row,
  input  logic                              rd_grant,
  input  logic                              rd_valid,
  input  logic [63:0]                       rd_data,
  output logic                              next_req,
  output logic [CELL_BITS-1:0]              next_cell,
  input  logic                              next_grant,
  input  logic                              next_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                       link_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              release_req,
  output logic [CELL_BITS-1:0]              release_head,
  output logic [CELL_BITS-1:0]              release_tail,
  input  logic                              release_grant
);

  localparam int INDEX_BITS = LENGTH_BITS - 6;
  localparam int WORD_BITS  = LENGTH_BITS - 3;

  // Frame
  logic                 busy;
  logic [CELL_BITS-1:0] head_cell;
  logic [2:0]           ingress;

  // Read cell
  logic [CELL_BITS-1:0]  read_cell;
  logic [INDEX_BITS-1:0] cell_index;
  logic [3:0]            word_index;
  logic                  cell_step;

  // Link word of the read cell
  logic                 link_known;
  logic                 link_pending;
  logic                 link_last;
  logic                 link_bad;
  logic [CELL_BITS-1:0] link_value;

  // Word slots
  logic [1:0][63:0] slot_data;
  logic [1:0]       slot_taken;
  logic [1:0]       slot_full;
  logic             fill_slot;
  logic             word_done;

  // Output position
  logic [LENGTH_BITS-1:0] out_offset;
  logic                   out_slot;
  logic                   out_load;

  // ==========================================================================
  // Frame start and release
  // ==========================================================================

  logic frame_sent;

  assign frame_sent = tx_valid & tx_ready & tx_last;

  // A frame to be resent ends without a release, because its descriptor is
  // still held for the next start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (tx_start) begin
      busy <= 1'b1;
    end else if (release_grant || (frame_sent && tx_resend)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_start) begin
      head_cell <= tx_desc.head;
      ingress   <= tx_desc.ingress;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_req <= 1'b0;
    end else if (frame_sent && !tx_resend) begin
      release_req <= 1'b1;
    end else if (release_grant) begin
      release_req <= 1'b0;
    end
  end

  // The walk never steps past the last cell, so the read cell is the tail
  assign release_head = head_cell;
  assign release_tail = read_cell;

  assign tx_idle       = ~busy;
  assign clock_request = busy | tx_start;

  // ==========================================================================
  // Writer progress
  // ==========================================================================

  logic [2:0]             watch_port;
  logic [CELL_BITS-1:0]   watch_head;
  logic                   writing;
  logic [LENGTH_BITS-1:0] stored;

  assign watch_port = tx_start ? tx_desc.ingress : ingress;
  assign watch_head = tx_start ? tx_desc.head : head_cell;

  // The copy is one cycle old. Both fields only grow more permissive while
  // the frame is written, so a stale copy can hold a read back but never
  // let one through early.
  always_ff @(posedge clk) begin
    if (tx_start | busy) begin
      writing <= wr_busy[watch_port] & (wr_head[watch_port] == watch_head);
      stored  <= wr_bytes[watch_port];
    end
  end

  // ==========================================================================
  // Link reads
  // ==========================================================================

  logic [INDEX_BITS-1:0] following_index;
  logic                  link_open;
  logic                  link_issue;

  // While the frame is written, the link word of a cell is final only once
  // a byte of the following cell is stored
  assign following_index = cell_index + 1'b1;
  assign link_open       = ~writing | (stored > {following_index, 6'b0});
  assign link_issue      = busy & ~link_known & ~link_pending & link_open;

  // Link request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_req     <= 1'b0;
      link_pending <= 1'b0;
    end else begin
      if (link_issue) begin
        next_req <= 1'b1;
      end else if (next_grant) begin
        next_req <= 1'b0;
      end
      if (link_issue) begin
        link_pending <= 1'b1;
      end else if (next_valid) begin
        link_pending <= 1'b0;
      end
    end
  end

  assign next_cell = read_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_known <= 1'b0;
    end else if (tx_start | cell_step) begin
      link_known <= 1'b0;
    end else if (next_valid) begin
      link_known <= 1'b1;
    end
  end

  // Next cell, or last byte in the cell
  always_ff @(posedge clk) begin
    if (next_valid) begin
      link_last  <= link_rdata[LINK_LAST];
      link_bad   <= link_rdata[LINK_BAD];
      link_value <= link_rdata[LINK_NEXT_LSB +: CELL_BITS];
    end
  end

  // ==========================================================================
  // Cell walk
  // ==========================================================================

  assign cell_step = link_known & ~link_last & word_index[3];

  always_ff @(posedge clk) begin
    if (tx_start) begin
      read_cell  <= tx_desc.head;
      cell_index <= '0;
    end else if (cell_step) begin
      read_cell  <= link_value;
      cell_index <= following_index;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_start | cell_step) begin
      word_index <= '0;
    end else if (rd_grant) begin
      word_index <= word_index + 1'b1;
    end
  end

  // ==========================================================================
  // Word reads
  // ==========================================================================

  logic [WORD_BITS-1:0] frame_word;
  logic                 word_open;
  logic                 word_issue;

  // Whole stored words, or words up to the cell end
  assign frame_word = {cell_index, word_index[2:0]};
  assign word_open  = writing ? (stored[LENGTH_BITS-1:3] > frame_word)
                              : (link_known & (~link_last | (word_index[2:0] <= link_value[5:3])));
  assign word_issue = busy & ~rd_req & ~word_index[3] & ~slot_taken[word_index[0]] & word_open;

  // Word request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
    end else if (word_issue) begin
      rd_req <= 1'b1;
    end else if (rd_grant) begin
      rd_req <= 1'b0;
    end
  end

  assign rd_bank = word_index[2:0];
  assign rd_row  = read_cell;

  // ==========================================================================
  // Word slots
  // ==========================================================================

  // Taken from grant until the last byte is out
  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_taken[slot] <= 1'b0;
      end else if (rd_grant & (word_index[0] == 1'(slot))) begin
        slot_taken[slot] <= 1'b1;
      end else if (word_done & (out_slot == 1'(slot))) begin
        slot_taken[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_full[slot] <= 1'b0;
      end else if (rd_valid & (fill_slot == 1'(slot))) begin
        slot_full[slot] <= 1'b1;
      end else if (word_done & (out_slot == 1'(slot))) begin
        slot_full[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rd_valid & (fill_slot == 1'(slot))) begin
        slot_data[slot] <= rd_data;
      end
    end
  end

  // Words return in order
  always_ff @(posedge clk) begin
    if (tx_start) begin
      fill_slot <= 1'b0;
    end else if (rd_valid) begin
      fill_slot <= ~fill_slot;
    end
  end

  // ==========================================================================
  // Byte output
  // ==========================================================================

  logic [LENGTH_BITS-1:0] out_following;
  logic                   end_known;
  logic                   out_end;
  logic                   out_clear;
  logic [63:0]            out_word;
  logic [7:0]             out_byte;

  assign out_slot      = out_offset[3];
  assign out_following = out_offset + 1'b1;
  assign end_known     = link_known & link_last;
  assign out_end       = end_known & (out_offset == {cell_index, link_value[5:0]});

  // A byte goes out only once it is known whether it is the last. Before the
  // last link word is read, that means a later byte exists: an earlier cell,
  // a cell linked onward, or a stored byte behind it.
  assign out_clear = (out_offset[LENGTH_BITS-1:6] < cell_index)
                   | (link_known & ~link_last)
                   | (writing & (out_following < stored));

  assign out_load  = slot_full[out_slot] & (end_known | out_clear) & (~tx_valid | tx_ready);
  assign word_done = out_load & ((out_offset[2:0] == 3'd7) | out_end);
  assign out_word  = slot_data[out_slot];
  assign out_byte  = out_word[8*out_offset[2:0] +: 8];

  always_ff @(posedge clk) begin
    if (tx_start) begin
      out_offset <= '0;
    end else if (out_load) begin
      out_offset <= out_following;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (out_load) begin
      tx_data <= out_byte;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_last  <= 1'b0;
      tx_bad   <= 1'b0;
    end else if (out_load) begin
      tx_valid <= 1'b1;
      tx_last  <= out_end;
      tx_bad   <= out_end & link_bad;
    end else if (tx_ready) begin
      tx_valid <= 1'b0;
    end
  end

endmodule
