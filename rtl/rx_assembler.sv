// ============================================================================
// rx_assembler.sv
// Receive bytes to buffer words, cells and link words
// ============================================================================

module rx_assembler
  import chachani_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   clock_request,
  input  logic                   rx_valid,
  input  logic [7:0]             rx_data,
  input  logic                   rx_sof,
  input  logic                   rx_eof,
  input  logic                   rx_bad,
  input  logic                   dec_valid,
  input  logic [2:0]             dec_port,
  input  logic                   dec_hit,
  input  logic [PORTS-1:0]       dec_mask,
  input  logic                   dec_class,
  input  logic [1:0]             dec_queue,
  output logic                   wr_req,
  output logic [2:0]             wr_bank,
  output logic [CELL_BITS-1:0]   wr_row,
  output logic [63:0]            wr_data,
  input  logic                   wr_grant,
  output logic                   alloc_req,
  output logic                   alloc_md,
  input  logic                   alloc_grant,
  input  logic                   alloc_refuse,
  input  logic [CELL_BITS-1:0]   alloc_cell,
  input  logic                   md_admit,
  output logic                   link_req,
  output logic [CELL_BITS-1:0]   link_cell,
  output logic [15:0]            link_data,
  input  logic                   link_grant,
  input  logic                   pd_admit_valid,
  input  logic [2:0]             pd_admit_readers,
  output logic                   md_enq_req,
  output descriptor_t            md_enq_desc,
  output logic [PORTS-1:0]       md_enq_mask,
  output logic [1:0]             md_enq_queue,
  output logic [15:0]            md_enq_head_link,
  input  logic                   md_enq_grant,
  input  logic [2:0]             md_enq_readers,
  output logic                   free_close,
  output logic                   free_req,
  output logic [CELL_BITS-1:0]   free_head,
  output logic [CELL_BITS-1:0]   free_tail,
  input  logic                   free_grant,
  output logic                   wr_busy,
  output logic [CELL_BITS-1:0]   wr_head,
  output logic [LENGTH_BITS-1:0] wr_bytes,
  output logic                   drop_event
);

  typedef enum logic [2:0] {
    CLOSE_OPEN,
    CLOSE_LINK,
    CLOSE_ENQUEUE,
    CLOSE_FREE,
    CLOSE_DONE
  } close_state_t;

  // Frame state
  logic             active;
  logic             receiving;
  logic             storing;
  logic             decided;
  logic             frame_hit;
  logic             frame_md;
  logic             admitted;
  logic [2:0]       readers;
  logic [PORTS-1:0] egress_mask;
  logic [1:0]       egress_queue;
  logic             frame_bad;
  logic             dropped;
  logic             skip_decision;
  close_state_t     close_state;

  // Unqueued chains to free, held apart from the frame state so that the
  // next frame starts while the queue manager is busy. A chain that closes
  // while the register holds one is linked onto its tail.
  logic                 free_pending;
  logic [CELL_BITS-1:0] pending_head;
  logic [CELL_BITS-1:0] pending_tail;
  logic                 append_wait;

  // Cell chain
  logic                 have_head;
  logic                 multi_cell;
  logic [CELL_BITS-1:0] head_cell;
  logic [CELL_BITS-1:0] head_next;
  logic [CELL_BITS-1:0] tail_cell;
  logic [CELL_BITS-1:0] write_cell;
  logic                 cell_wanted;
  logic                 tail_fresh;
  logic                 tail_linked;
  logic                 head_link_due;
  logic                 write_ready;

  // Word slots
  logic [1:0][63:0] slot_data;
  logic [1:0]       slot_full;
  logic [1:0][2:0]  slot_last_lane;
  logic             fill_slot;
  logic             drain_slot;
  logic [2:0]       fill_lane;
  logic [7:0]       fill_word;
  logic [2:0]       write_bank;

  // ==========================================================================
  // Receive stream
  // ==========================================================================

  logic       finish;
  logic       frame_start;
  logic       frame_discard;
  logic       frame_byte;
  logic       frame_end;
  logic [2:0] byte_lane;
  logic [7:0] byte_word;
  logic       byte_offered;
  logic       cell_boundary;
  logic       at_limit;
  logic       unclassified;
  logic       overflow;
  logic       store_byte;

  assign finish        = (close_state == CLOSE_DONE) & ~receiving;
  assign frame_start   = rx_valid & rx_sof & (~active | finish);
  assign frame_discard = rx_valid & rx_sof & active & ~finish;
  assign frame_byte    = rx_valid & ~rx_sof & receiving;
  assign frame_end     = (frame_start | frame_byte) & rx_eof;

  // A new frame starts on lane 0 of word 0 whatever the last one left behind
  assign byte_lane = frame_start ? 3'd0 : fill_lane;
  assign byte_word = frame_start ? 8'd0 : fill_word;

  assign byte_offered  = frame_start | (frame_byte & storing);
  assign cell_boundary = (byte_lane == 3'd0) & (byte_word[2:0] == 3'd0);
  assign at_limit      = ({byte_word, byte_lane} == LENGTH_BITS'(MAX_FRAME_BYTES));
  assign unclassified  = cell_boundary & (byte_word != 8'd0) & ~decided;
  assign overflow      = slot_full[fill_slot];
  assign store_byte    = byte_offered & ~at_limit & ~overflow & ~unclassified;

  // ==========================================================================
  // Decision and admission
  // ==========================================================================

  logic my_decision;
  logic take_decision;
  logic skip_taken;
  logic decision_drop;
  logic take_admit;
  logic fate_known;

  assign my_decision   = dec_valid & (dec_port == 3'(PORT));
  assign take_decision = my_decision & active & ~decided;
  assign skip_taken    = my_decision & skip_decision & ~take_decision;
  assign decision_drop = ~dec_hit | ((dec_class == CLASS_MD) & ~md_admit);
  assign take_admit    = pd_admit_valid & active & ~admitted;
  assign fate_known    = decided & (~frame_hit | frame_md | admitted);

  // ==========================================================================
  // Drops and frame flags
  // ==========================================================================

  logic got_cell;
  logic refused;
  logic drop_now;
  logic enqueue_refused;

  assign got_cell        = alloc_req & alloc_grant;
  assign refused         = alloc_req & alloc_refuse;
  assign enqueue_refused = (close_state == CLOSE_ENQUEUE) & md_enq_grant & (md_enq_readers == 3'd0);

  assign drop_now = (byte_offered & (unclassified | overflow))
                  | (take_decision & decision_drop)
                  | (take_admit & (pd_admit_readers == 3'd0))
                  | refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      receiving <= 1'b0;
      storing   <= 1'b0;
      frame_bad <= 1'b0;
      dropped   <= 1'b0;
    end else if (frame_start) begin
      active    <= 1'b1;
      receiving <= ~rx_eof;
      storing   <= ~rx_eof;
      frame_bad <= rx_eof & rx_bad;
      dropped   <= 1'b0;
    end else begin
      if (finish) begin
        active <= 1'b0;
      end
      if (frame_end) begin
        receiving <= 1'b0;
        storing   <= 1'b0;
        frame_bad <= rx_bad;
      end
      if (drop_now) begin
        storing <= 1'b0;
      end
      if (drop_now | enqueue_refused) begin
        dropped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided  <= 1'b0;
      admitted <= 1'b0;
    end else if (frame_start) begin
      decided  <= 1'b0;
      admitted <= 1'b0;
    end else begin
      if (take_decision) begin
        decided <= 1'b1;
      end
      if (take_admit) begin
        admitted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_decision) begin
      frame_hit    <= dec_hit;
      frame_md     <= dec_class;
      egress_mask  <= dec_mask & ~(PORTS'(1) << PORT);
      egress_queue <= dec_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (take_admit) begin
      readers <= pd_admit_readers;
    end
  end

  // A frame that starts while the last one is still closing is not stored,
  // and its decision, which comes after the open frame's, is thrown away
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_decision <= 1'b0;
    end else if (frame_discard) begin
      skip_decision <= 1'b1;
    end else if (skip_taken) begin
      skip_decision <= 1'b0;
    end
  end

  // ==========================================================================
  // Word slots
  // ==========================================================================

  logic       partial_close;
  logic       word_close;
  logic [2:0] close_lane;
  logic       word_written;
  logic       discard;

  // A word closes on its eighth byte, on the last byte, or when storing stops
  assign partial_close = active & ~storing & (fill_lane != 3'd0);
  assign word_close    = (store_byte & ((byte_lane == 3'd7) | rx_eof)) | partial_close;
  assign close_lane    = partial_close ? fill_lane - 3'd1 : byte_lane;
  assign word_written  = wr_req & wr_grant;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
      always_ff @(posedge clk) begin
        if (store_byte & (fill_slot == 1'(slot)) & (byte_lane == 3'(lane))) begin
          slot_data[slot][8*lane +: 8] <= rx_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (word_close & (fill_slot == 1'(slot))) begin
        slot_last_lane[slot] <= close_lane;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_full[slot] <= 1'b0;
      end else if (discard) begin
        slot_full[slot] <= 1'b0;
      end else if (word_close & (fill_slot == 1'(slot))) begin
        slot_full[slot] <= 1'b1;
      end else if (word_written & (drain_slot == 1'(slot))) begin
        slot_full[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= 1'b0;
      fill_lane <= 3'd0;
      fill_word <= 8'd0;
    end else if (word_close) begin
      fill_slot <= ~fill_slot;
      fill_lane <= 3'd0;
      fill_word <= byte_word + 8'd1;
    end else if (store_byte) begin
      fill_lane <= byte_lane + 3'd1;
      fill_word <= byte_word;
    end
  end

  // ==========================================================================
  // Write requests
  // ==========================================================================

  assign wr_req  = slot_full[drain_slot] & write_ready;
  assign wr_bank = write_bank;
  assign wr_row  = write_cell;
  assign wr_data = slot_data[drain_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_slot <= 1'b0;
    end else if (discard) begin
      drain_slot <= fill_slot;
    end else if (word_written) begin
      drain_slot <= ~drain_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 3'd0;
      wr_bytes   <= '0;
    end else if (frame_start) begin
      write_bank <= 3'd0;
      wr_bytes   <= '0;
    end else if (word_written) begin
      write_bank <= write_bank + 3'd1;
      wr_bytes   <= wr_bytes + LENGTH_BITS'(slot_last_lane[drain_slot]) + 1'b1;
    end
  end

  // ==========================================================================
  // Cell allocation
  // ==========================================================================

  logic alloc_start;
  logic take_tail;

  // One cell is asked for at a time, and only once the link into the last
  // one is out, so a single link request register is enough
  assign alloc_start = cell_wanted & ~alloc_req & ~link_req & ~head_link_due & ~tail_fresh;

  // Words of a new cell wait until the link into it is granted, so that a
  // reader following the chain never finds a next pointer missing
  assign take_tail = ~write_ready & tail_fresh & tail_linked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_wanted <= 1'b0;
      alloc_req   <= 1'b0;
    end else begin
      if (alloc_start) begin
        cell_wanted <= 1'b0;
      end
      if (store_byte & cell_boundary) begin
        cell_wanted <= 1'b1;
      end
      if (alloc_start) begin
        alloc_req <= 1'b1;
      end else if (got_cell | refused) begin
        alloc_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_start) begin
      alloc_md <= frame_md & decided;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_head  <= 1'b0;
      multi_cell <= 1'b0;
      tail_fresh <= 1'b0;
    end else if (frame_start) begin
      have_head  <= 1'b0;
      multi_cell <= 1'b0;
      tail_fresh <= 1'b0;
    end else if (got_cell) begin
      have_head  <= 1'b1;
      multi_cell <= have_head;
      tail_fresh <= 1'b1;
    end else if (take_tail) begin
      tail_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (got_cell & ~have_head) begin
      head_cell <= alloc_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (got_cell & have_head & ~multi_cell) begin
      head_next <= alloc_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (got_cell) begin
      tail_cell <= alloc_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (take_tail) begin
      write_cell <= tail_cell;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
    end else if (frame_start) begin
      write_ready <= 1'b0;
    end else if (take_tail) begin
      write_ready <= 1'b1;
    end else if (word_written & (write_bank == 3'd7)) begin
      write_ready <= 1'b0;
    end
  end

  // ==========================================================================
  // Link words
  // ==========================================================================

  logic                 head_link_load;
  logic                 last_link_load;
  logic                 append_link_load;
  logic                 body_link_load;
  logic [2:0]           head_readers;
  logic [5:0]           last_count;
  logic [15:0]          last_link;
  logic [CELL_BITS-1:0] load_cell;
  logic [15:0]          load_data;

  // Only a PD head carries the reader count here. The queue manager inserts
  // it into an MD head at enqueue.
  assign head_readers   = (frame_hit & ~frame_md) ? readers : 3'd0;
  assign last_count     = wr_bytes[5:0] - 6'd1;
  assign last_link      = {frame_bad | dropped, 2'b00, multi_cell ? 3'd0 : head_readers,
                           1'b1, 3'b000, last_count};
  assign head_link_load = head_link_due & ~link_req & fate_known;
  assign body_link_load = got_cell & multi_cell;

  always_comb begin
    if (head_link_load) begin
      load_cell = head_cell;
      load_data = {3'b000, head_readers, 1'b0, head_next};
    end else if (body_link_load) begin
      load_cell = tail_cell;
      load_data = {7'b0, alloc_cell};
    end else if (append_link_load) begin
      load_cell = pending_tail;
      load_data = {7'b0, head_cell};
    end else begin
      load_cell = tail_cell;
      load_data = last_link;
    end
  end

  always_ff @(posedge clk) begin
    if (head_link_load | body_link_load | last_link_load | append_link_load) begin
      link_cell <= load_cell;
      link_data <= load_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_req <= 1'b0;
    end else if (head_link_load | body_link_load | last_link_load | append_link_load) begin
      link_req <= 1'b1;
    end else if (link_grant) begin
      link_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_link_due <= 1'b0;
      tail_linked   <= 1'b0;
    end else if (frame_start) begin
      head_link_due <= 1'b0;
      tail_linked   <= 1'b0;
    end else begin
      if (got_cell & have_head & ~multi_cell) begin
        head_link_due <= 1'b1;
      end else if (head_link_load) begin
        head_link_due <= 1'b0;
      end
      if (got_cell) begin
        tail_linked <= ~have_head;
      end else if (link_req & link_grant) begin
        tail_linked <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Frame close
  // ==========================================================================

  logic chain_settled;
  logic close_go;
  logic free_path;
  logic free_taken;
  logic close_granted;

  // Words that still wait when no cell can come belong to a refused cell
  assign chain_settled = ~storing & (fill_lane == 3'd0) & ~cell_wanted & ~alloc_req
                       & (~(|slot_full) | (~write_ready & ~tail_fresh))
                       & ~link_req & ~head_link_due;

  assign close_go       = active & (close_state == CLOSE_OPEN) & fate_known & chain_settled;
  assign discard        = close_go;
  assign free_path      = ~frame_hit
                        | (frame_md & (dropped | frame_bad))
                        | (~frame_md & (readers == 3'd0));
  assign last_link_load = close_go & have_head & ~free_path;

  // A chain to free is taken in its one cycle in CLOSE_FREE: into the empty
  // register, or as the queue manager takes the one that it holds, or else
  // linked onto the held chain's tail. No close waits for a walk.
  assign free_taken       = (close_state == CLOSE_FREE);
  assign append_link_load = free_taken & free_pending & ~free_grant;

  always_comb begin
    case (close_state)
      CLOSE_LINK:    close_granted = link_grant & ~frame_md;
      CLOSE_ENQUEUE: close_granted = md_enq_grant;
      CLOSE_FREE:    close_granted = free_taken;
      default:       close_granted = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_state <= CLOSE_OPEN;
    end else if (frame_start) begin
      close_state <= CLOSE_OPEN;
    end else begin
      case (close_state)
        CLOSE_OPEN: begin
          if (close_go) begin
            if (~have_head) begin
              close_state <= CLOSE_DONE;
            end else if (free_path) begin
              close_state <= CLOSE_FREE;
            end else begin
              close_state <= CLOSE_LINK;
            end
          end
        end
        CLOSE_LINK: begin
          if (link_grant) begin
            close_state <= frame_md ? CLOSE_ENQUEUE : CLOSE_DONE;
          end
        end
        CLOSE_ENQUEUE: begin
          if (enqueue_refused) begin
            close_state <= CLOSE_FREE;
          end else if (md_enq_grant) begin
            close_state <= CLOSE_DONE;
          end
        end
        CLOSE_FREE: begin
          close_state <= CLOSE_DONE;
        end
        default: begin
          if (finish) begin
            close_state <= CLOSE_OPEN;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Progress and drop count
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_busy <= 1'b0;
    end else if (got_cell & ~have_head) begin
      wr_busy <= 1'b1;
    end else if (close_granted) begin
      wr_busy <= 1'b0;
    end
  end

  assign wr_head = head_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= (finish & dropped & ~frame_bad) | frame_discard;
    end
  end

  // ==========================================================================
  // Queue manager requests
  // ==========================================================================

  assign md_enq_req          = (close_state == CLOSE_ENQUEUE);
  assign md_enq_desc.head    = head_cell;
  assign md_enq_desc.length  = wr_bytes;
  assign md_enq_desc.ingress = 3'(PORT);
  assign md_enq_mask         = egress_mask;
  assign md_enq_queue        = egress_queue;
  assign md_enq_head_link    = multi_cell ? {7'b0, head_next} : {6'b0, 1'b1, 3'b000, last_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pending <= 1'b0;
    end else if (free_taken) begin
      free_pending <= 1'b1;
    end else if (free_grant) begin
      free_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (free_taken & ~append_link_load) begin
      pending_head <= head_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (free_taken) begin
      pending_tail <= tail_cell;
    end
  end

  // The held chain is not offered while the link into its new part is out,
  // so the walk never reads the old tail's link word before it is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_wait <= 1'b0;
    end else if (append_link_load) begin
      append_wait <= 1'b1;
    end else if (link_grant) begin
      append_wait <= 1'b0;
    end
  end

  assign free_close = free_taken;
  assign free_req   = free_pending & ~append_wait;
  assign free_head  = pending_head;
  assign free_tail  = pending_tail;

  assign clock_request = active | rx_valid | my_decision | skip_decision | drop_event | free_pending;

endmodule
