// ============================================================================
// queue_manager.sv
// Free list, link SRAM, reader counts and admission
// ============================================================================

module queue_manager
  import chachani_pkg::*;
(
  input  logic                             clk,
  input  logic                             clk_link,
  input  logic                             rst_n,
  input  logic                             rst_bist_n,
  output logic                             clock_request,
  output logic                             link_request,

  input  logic [PORTS-1:0]                 alloc_req,
  input  logic [PORTS-1:0]                 alloc_md,
  output logic [PORTS-1:0]                 alloc_grant,
  output logic [PORTS-1:0]                 alloc_refuse,
  output logic [CELL_BITS-1:0]             alloc_cell,
  output logic                             md_admit,

  input  logic [PORTS-1:0]                 link_req,
  input  logic [PORTS-1:0][CELL_BITS-1:0]  link_cell,
  input  logic [PORTS-1:0][15:0]           link_data,
  output logic [PORTS-1:0]                 link_grant,

  input  logic                             dec_valid,
  input  logic [2:0]                       dec_port,
  input  logic                             dec_hit,
  input  logic [PORTS-1:0]                 dec_mask,
  input  logic                             dec_class,
  input  logic [PORTS-1:0][CELL_BITS-1:0]  wr_head,
  output logic [PORTS-1:0]                 pd_admit_valid,
  output logic [2:0]                       pd_admit_readers,

  input  logic [PORTS-1:0]                 md_enq_req,
  input  descriptor_t [PORTS-1:0]          md_enq_desc,
  input  logic [PORTS-1:0][PORTS-1:0]      md_enq_mask,
  input  logic [PORTS-1:0][1:0]            md_enq_queue,
  input  logic [PORTS-1:0][15:0]           md_enq_head_link,
  output logic [PORTS-1:0]                 md_enq_grant,
  output logic [2:0]                       md_enq_readers,

  input  logic [PORTS-1:0]                 free_close,
  input  logic [PORTS-1:0]                 free_req,
  input  logic [PORTS-1:0][CELL_BITS-1:0]  free_head,
  input  logic [PORTS-1:0][CELL_BITS-1:0]  free_tail,
  output logic [PORTS-1:0]                 free_grant,

  input  logic [PORTS-1:0]                 next_req,
  input  logic [PORTS-1:0][CELL_BITS-1:0]  next_cell,
  output logic [PORTS-1:0]                 next_grant,
  output logic [PORTS-1:0]                 next_valid,
  output logic [15:0]                      link_rdata,
  input  logic [PORTS-1:0]                 release_req,
  input  logic [PORTS-1:0][CELL_BITS-1:0]  release_head,
  input  logic [PORTS-1:0][CELL_BITS-1:0]  release_tail,
  output logic [PORTS-1:0]                 release_grant,

  output logic                             enq_valid,
  output logic [PORTS-1:0]                 enq_ports,
  output logic                             enq_class,
  output logic [1:0]                       enq_queue,
  output descriptor_t                      enq_desc,
  output logic [PORTS-1:0]                 enq_wake,
  input  logic [PORTS-1:0]                 pd_space,
  input  logic [PORTS-1:0][MSG_QUEUES-1:0] md_space,
  input  logic [PORTS-1:0]                 port_enable,
  output logic [PORTS-1:0]                 refuse_event,

  output logic [CELL_BITS:0]               free_cells,
  input  logic [CELL_BITS:0]               pd_reserve,

  output logic                             init_req,
  output logic [SET_BITS-1:0]              init_set,
  input  logic                             init_grant,
  output logic                             init_done,

  // The link SRAM is 16 bits wide and uses the low half of the BIST bus
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                             bist_mode,
  input  logic                             bist_enable,
  input  logic                             bist_write,
  input  logic                             bist_read,
  input  logic [8:0]                       bist_address,
  input  logic [63:0]                      bist_data,
  input  logic                             bist_compare,
  input  logic [63:0]                      bist_expect,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             bist_clear,
  output logic                             bist_fail
);

  localparam int JOBS       = 2;
  localparam int COUNT_BITS = CELL_BITS + 1;

  typedef enum logic [1:0] {
    MD_IDLE,
    MD_EVALUATE,
    MD_HEAD,
    MD_REFUSE
  } md_state_t;

  // ==========================================================================
  // Arbitration helpers
  // ==========================================================================

  // Round robin: the lowest request at or above the start mask, else the lowest
  function automatic logic [PORTS-1:0] pick(input logic [PORTS-1:0] request,
                                            input logic [PORTS-1:0] start);
    logic [PORTS-1:0] upper;
    logic [PORTS-1:0] candidates;
    upper      = request & start;
    candidates = (upper != '0) ? upper : request;
    return candidates & (~candidates + 1'b1);
  endfunction

  // Ports strictly above the winner
  function automatic logic [PORTS-1:0] above(input logic [PORTS-1:0] grant);
    return ~(grant | (grant - 1'b1));
  endfunction

  function automatic logic [2:0] count_ports(input logic [PORTS-1:0] ports);
    logic [3:0] total;
    total = '0;
    for (int port = 0; port < PORTS; port++) begin
      total = total + 4'(ports[port]);
    end
    return total[2:0];
  endfunction

  function automatic logic [CELL_BITS-1:0] select_cell(input logic [PORTS-1:0]                grant,
                                                       input logic [PORTS-1:0][CELL_BITS-1:0] cells);
    logic [CELL_BITS-1:0] result;
    result = '0;
    for (int port = 0; port < PORTS; port++) begin
      result = result | ({CELL_BITS{grant[port]}} & cells[port]);
    end
    return result;
  endfunction

  function automatic logic [15:0] select_word(input logic [PORTS-1:0]       grant,
                                              input logic [PORTS-1:0][15:0] words);
    logic [15:0] result;
    result = '0;
    for (int port = 0; port < PORTS; port++) begin
      result = result | ({16{grant[port]}} & words[port]);
    end
    return result;
  endfunction

  // ==========================================================================
  // State shared across sections
  // ==========================================================================

  // Read pipeline
  logic                 read1_release;
  logic                 read1_walk;
  logic                 read1_refill;
  logic [PORTS-1:0]     read1_next;
  logic [CELL_BITS-1:0] read1_cell;
  logic [CELL_BITS-1:0] read1_tail;
  logic                 read1_any;
  logic                 read2_release;
  logic                 read2_walk;
  logic                 read2_refill;
  logic [CELL_BITS-1:0] read2_cell;
  logic [CELL_BITS-1:0] read2_tail;
  logic [15:0]          ram_data;
  logic [15:0]          capture;

  // Write-back of the previous cycle
  logic                 wb_valid;
  logic [CELL_BITS-1:0] wb_cell;
  logic [2:0]           wb_readers;

  // Free list and prefetch
  logic [CELL_BITS-1:0] list_head;
  logic [CELL_BITS-1:0] list_tail;
  logic                 list_empty;
  logic                 refill_busy;
  logic                 refill_update;
  logic [1:0][CELL_BITS-1:0] prefetch;
  logic [1:0]           prefetch_count;

  // Free jobs and the walk
  logic [JOBS-1:0][CELL_BITS-1:0] job_head;
  logic [JOBS-1:0][CELL_BITS-1:0] job_tail;
  logic [1:0]           job_count;
  logic                 walk_active;
  logic                 walk_reading;
  logic                 splice_valid;
  logic                 splice_added;
  logic [CELL_BITS-1:0] walk_cell;
  logic [CELL_BITS-1:0] walk_head;
  logic [CELL_BITS-1:0] walk_tail;
  logic [COUNT_BITS-1:0] walk_count;

  // MD enqueue
  md_state_t            md_state;
  logic [2:0]           md_port;
  logic [2:0]           md_readers;

  // Enqueue bus stage
  logic                 wake_class;
  logic [2:0]           wake_port;

  // ==========================================================================
  // Init sequencer
  // ==========================================================================

  logic [CELL_BITS:0]   init_count;
  logic                 init_write;
  logic [CELL_BITS-1:0] init_next;

  assign init_done  = init_count[CELL_BITS];
  assign init_req   = ~init_done;
  assign init_set   = init_count[SET_BITS-1:0];
  assign init_write = init_req & init_grant;
  assign init_next  = init_count[CELL_BITS-1:0] + 1'b1;

  // One table set and one link word per grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (init_write) begin
      init_count <= init_count + 1'b1;
    end
  end

  // ==========================================================================
  // Frames held per ingress port
  // ==========================================================================

  // A PD hit is enqueued only for a port that holds a head which has not
  // had its decision yet. A frame refused its first cell leaves wr_head
  // naming an older frame. A chain to free stops being held when its
  // assembler takes it into the pending register, since the grant can come
  // after the port's next frame has its first cell.
  logic [PORTS-1:0] holding;
  logic [PORTS-1:0] decided;
  logic [PORTS-1:0] last_written;
  logic [PORTS-1:0] holding_next;
  logic [PORTS-1:0] decision_port;

  for (genvar port = 0; port < PORTS; port++) begin : gen_last
    assign last_written[port] = link_grant[port] & link_data[port][LINK_LAST];
  end

  assign holding_next  = (holding | alloc_grant) & ~last_written & ~free_close;
  assign decision_port = dec_valid ? (PORTS'(1) << dec_port) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= '0;
      decided <= '0;
    end else begin
      holding <= holding_next;
      decided <= (decided | (decision_port & holding)) & holding_next;
    end
  end

  // ==========================================================================
  // PD admission
  // ==========================================================================

  // The FIFO space is checked in the cycle after the decision, once the
  // enqueue of a decision two cycles earlier is counted in the FIFO. The
  // wanted ports wait in enq_wake, which wakes every one of them.
  logic             pd_hit;
  logic             pd_admit;
  logic [PORTS-1:0] pd_wanted;
  logic             pd_check;
  logic             pd_check_admit;
  logic [PORTS-1:0] pd_room;
  logic [PORTS-1:0] pd_open;
  logic [PORTS-1:0] pd_accepted;
  logic [PORTS-1:0] pd_refused;

  assign pd_hit    = dec_valid & dec_hit & (dec_class == CLASS_PD);
  assign pd_admit  = holding[dec_port] & ~decided[dec_port];
  assign pd_wanted = dec_mask & ~(PORTS'(1) << dec_port);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_check <= 1'b0;
    end else begin
      pd_check <= pd_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (pd_hit) begin
      pd_check_admit <= pd_admit;
    end
  end

  // A disabled port takes no copy, so it never holds cells for traffic
  // that cannot leave
  assign pd_room     = pd_space & port_enable;
  assign pd_open     = enq_wake & pd_room;
  assign pd_accepted = pd_open & {PORTS{pd_check_admit}};
  assign pd_refused  = enq_wake & ~pd_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pd_admit_valid <= '0;
    end else begin
      pd_admit_valid <= pd_check ? (PORTS'(1) << wake_port) : '0;
    end
  end

  // Counted apart from the admission check, which only selects the count
  always_ff @(posedge clk) begin
    if (pd_check) begin
      pd_admit_readers <= pd_check_admit ? count_ports(pd_open) : 3'd0;
    end
  end

  // ==========================================================================
  // MD enqueue
  // ==========================================================================

  logic [PORTS-1:0]      md_start;
  logic [PORTS-1:0]      md_pick;
  logic [PORTS-1:0]      md_onehot;
  descriptor_t           md_desc;
  logic [1:0]            md_queue;
  logic [MSG_QUEUES-1:0] md_queue_select;
  logic [15:0]           md_link;
  logic [PORTS-1:0]      md_space_selected;
  logic [PORTS-1:0]      md_wanted;
  logic [PORTS-1:0]      md_accepted;
  logic [PORTS-1:0]      md_refused;
  logic                  md_none;
  logic                  md_evaluate;
  logic                  md_commit;
  logic                  md_to_refuse;

  assign md_pick   = pick(md_enq_req, md_start);
  assign md_onehot = PORTS'(1) << md_port;

  // The request and its data stay on the inputs until the grant
  assign md_desc  = md_enq_desc[md_port];
  assign md_link  = md_enq_head_link[md_port];

  for (genvar port = 0; port < PORTS; port++) begin : gen_md_space
    assign md_space_selected[port] = |(md_space[port] & md_queue_select);
  end

  assign md_accepted = md_wanted & md_space_selected & port_enable;
  assign md_refused  = md_wanted & ~(md_space_selected & port_enable);
  assign md_none     = (md_accepted == '0);

  // A PD decision owns the enqueue stage in its cycle and the next. A head
  // write needs the port in the next cycle, which a pending write-back would
  // take.
  assign md_evaluate = (md_state == MD_EVALUATE) & ~pd_hit & ~pd_check & (md_none | ~read1_release);
  assign md_commit   = md_evaluate & ~md_none;
  assign md_to_refuse = md_evaluate & md_none;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      md_state <= MD_IDLE;
    end else begin
      case (md_state)
        MD_IDLE: begin
          if (md_enq_req != '0) begin
            md_state <= MD_EVALUATE;
          end
        end
        MD_EVALUATE: begin
          if (md_commit) begin
            md_state <= MD_HEAD;
          end else if (md_to_refuse) begin
            md_state <= MD_REFUSE;
          end
        end
        MD_HEAD: begin
          md_state <= MD_IDLE;
        end
        default: begin
          md_state <= MD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      md_start <= '1;
    end else if ((md_state == MD_IDLE) & (md_enq_req != '0)) begin
      md_start <= above(md_pick);
    end
  end

  logic [2:0]       md_pick_port;
  logic [PORTS-1:0] md_pick_wanted;
  logic [1:0]       md_pick_queue;
  logic [1:0]       md_clamped_queue;

  // An assembler's frames enter on its own port, so its ingress bit is
  // cleared by position
  always_comb begin
    md_pick_port   = '0;
    md_pick_wanted = '0;
    md_pick_queue  = '0;
    for (int port = 0; port < PORTS; port++) begin
      md_pick_port   = md_pick_port | ({3{md_pick[port]}} & 3'(port));
      md_pick_wanted = md_pick_wanted | ({PORTS{md_pick[port]}} & md_enq_mask[port] & ~(PORTS'(1) << port));
      md_pick_queue  = md_pick_queue | ({2{md_pick[port]}} & md_enq_queue[port]);
    end
  end

  assign md_clamped_queue = (md_pick_queue >= 2'(MSG_QUEUES)) ? 2'(MSG_QUEUES - 1) : md_pick_queue;

  // The wanted ports and the queue are taken with the port, so the
  // evaluation starts from flops. A request holds its data until its grant.
  always_ff @(posedge clk) begin
    if ((md_state == MD_IDLE) & (md_enq_req != '0)) begin
      md_port   <= md_pick_port;
      md_wanted <= md_pick_wanted;
      md_queue  <= md_clamped_queue;
    end
  end

  // The select is reset, since with one message queue it holds a constant
  // that synthesis would otherwise fold, leaving the register unpaired
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      md_queue_select <= '0;
    end else if ((md_state == MD_IDLE) & (md_enq_req != '0)) begin
      md_queue_select <= MSG_QUEUES'(1) << md_clamped_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (md_evaluate) begin
      md_readers <= count_ports(md_accepted);
    end
  end

  // A refusal is granted with no readers, and the assembler frees the chain
  assign md_enq_grant   = md_onehot & {PORTS{(md_state == MD_HEAD) | (md_state == MD_REFUSE)}};
  assign md_enq_readers = md_readers;

  // ==========================================================================
  // Enqueue bus
  // ==========================================================================

  // MD space is sampled at the evaluation and PD space one cycle later, so
  // the enqueue follows exactly two cycles after the evaluation or the
  // decision, with enq_wake between
  logic [PORTS-1:0] enq_next;

  assign enq_next = pd_check ? pd_accepted : enq_wake;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enq_wake     <= '0;
      enq_valid    <= 1'b0;
      refuse_event <= '0;
    end else begin
      enq_wake     <= pd_hit ? pd_wanted : md_commit ? md_accepted : '0;
      enq_valid    <= enq_next != '0;
      refuse_event <= pd_check ? pd_refused : md_evaluate ? md_refused : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pd_hit | md_commit) begin
      wake_class <= pd_hit ? CLASS_PD : CLASS_MD;
    end
  end

  always_ff @(posedge clk) begin
    if (pd_hit) begin
      wake_port <= dec_port;
    end
  end

  always_ff @(posedge clk) begin
    if (enq_wake != '0) begin
      enq_ports <= enq_next;
      enq_class <= wake_class;
      if (wake_class == CLASS_PD) begin
        enq_queue        <= 2'd0;
        enq_desc.head    <= wr_head[wake_port];
        enq_desc.length  <= '0;
        enq_desc.ingress <= wake_port;
      end else begin
        enq_queue <= md_queue;
        enq_desc  <= md_desc;
      end
    end
  end

  // ==========================================================================
  // Free count and allocation
  // ==========================================================================

  logic [PORTS-1:0]      alloc_start;
  logic [PORTS-1:0]      alloc_ready;
  logic                  alloc_any;
  logic                  no_cell;
  logic [COUNT_BITS-1:0] free_sum;
  logic [COUNT_BITS-1:0] free_next;
  logic [COUNT_BITS:0]   reserve_above;
  logic                  admit_now;

  assign no_cell      = (free_cells == '0);
  assign alloc_ready  = alloc_req & ~(alloc_md & {PORTS{~md_admit}}) & {PORTS{init_done & (prefetch_count != 2'd0)}};
  assign alloc_grant  = pick(alloc_ready, alloc_start);
  assign alloc_any    = alloc_ready != '0;
  assign alloc_refuse = alloc_req & {PORTS{init_done}} & ((alloc_md & {PORTS{~md_admit}}) | {PORTS{no_cell}});
  assign alloc_cell   = prefetch[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_start <= '1;
    end else if (alloc_any) begin
      alloc_start <= above(alloc_grant);
    end
  end

  // A splice is counted in the cycle after it, so the count is never above
  // the cells that can be granted
  assign free_sum      = free_cells + (splice_added ? walk_count : '0);
  assign free_next     = free_sum - COUNT_BITS'(alloc_any);
  assign reserve_above = {1'b0, pd_reserve} + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_cells <= COUNT_BITS'(CELLS);
    end else if (alloc_any | splice_added) begin
      free_cells <= free_next;
    end
  end

  // Both compares run beside the sum, so the grant only selects at the end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      md_admit <= 1'b0;
    end else begin
      md_admit <= alloc_any ? ({1'b0, free_sum} > reserve_above) : (free_sum > pd_reserve);
    end
  end

  assign admit_now = free_cells > pd_reserve;

  // ==========================================================================
  // Job slots
  // ==========================================================================

  logic [2:0]            reserved;
  logic                  free_open;
  logic                  release_open;
  logic [PORTS-1:0]      free_start;
  logic                  job_accept;

  // Queued jobs and releases in the read pipeline each hold a slot. A free
  // is not taken while a write-back may push a job in the same cycle.
  assign reserved     = 3'(job_count) + 3'(read1_release) + 3'(read2_release);
  assign free_open    = init_done & ~read2_release & (reserved < 3'(JOBS));
  assign free_grant   = free_open ? pick(free_req, free_start) : '0;
  assign job_accept   = free_grant != '0;
  assign release_open = (reserved == 3'd0) | ((reserved == 3'd1) & ~job_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_start <= '1;
    end else if (free_grant != '0) begin
      free_start <= above(free_grant);
    end
  end

  // ==========================================================================
  // Link port arbitration
  // ==========================================================================

  // Priority: write-back, init, MD head, link writes, splice, next reads,
  // release reads, walk reads, refill reads
  logic                 writeback;
  logic                 md_head;
  logic [PORTS-1:0]     link_start;
  logic [PORTS-1:0]     next_start;
  logic [PORTS-1:0]     release_start;
  logic                 port_after_head;
  logic                 port_after_link;
  logic                 port_after_splice;
  logic                 port_after_next;
  logic                 port_after_release;
  logic                 link_any;
  logic                 next_any;
  logic                 release_any;
  logic                 splice_write;
  logic                 splice_do;
  logic                 walk_wanted;
  logic                 walk_read;
  logic                 refill_wanted;
  logic                 refill_read;

  assign writeback = read2_release;
  assign md_head   = (md_state == MD_HEAD);

  assign port_after_head = init_done & ~writeback & ~md_head;
  assign link_grant      = port_after_head ? pick(link_req, link_start) : '0;
  assign link_any        = port_after_head & (link_req != '0);

  assign port_after_link = port_after_head & (link_req == '0);
  assign splice_write    = splice_valid & ~list_empty & port_after_link;
  assign splice_do       = splice_valid & (list_empty | port_after_link);

  assign port_after_splice = port_after_link & ~(splice_valid & ~list_empty);
  assign next_grant        = port_after_splice ? pick(next_req, next_start) : '0;
  assign next_any          = port_after_splice & (next_req != '0);

  assign port_after_next = port_after_splice & (next_req == '0);
  assign release_grant   = (port_after_next & release_open) ? pick(release_req, release_start) : '0;
  assign release_any     = port_after_next & release_open & (release_req != '0);

  assign port_after_release = port_after_next & ~release_any;
  assign walk_read          = walk_wanted & port_after_release;

  assign refill_wanted = init_done & ~list_empty & ~refill_busy & (prefetch_count != 2'd2);
  assign refill_read   = refill_wanted & port_after_release & ~walk_wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_start    <= '1;
      next_start    <= '1;
      release_start <= '1;
    end else begin
      if (link_any) begin
        link_start <= above(link_grant);
      end
      if (next_any) begin
        next_start <= above(next_grant);
      end
      if (release_any) begin
        release_start <= above(release_grant);
      end
    end
  end

  // ==========================================================================
  // Link SRAM
  // ==========================================================================

  logic                 ram_write;
  logic                 ram_enable;
  logic [CELL_BITS-1:0] ram_address;
  logic [15:0]          ram_write_data;
  logic [2:0]           readers_now;
  logic [2:0]           readers_left;
  logic [15:0]          writeback_data;
  logic [15:0]          init_data;
  logic [15:0]          head_data;
  logic [15:0]          splice_data;

  assign ram_write  = writeback | init_write | md_head | link_any | splice_write;
  assign ram_enable = ram_write | next_any | release_any | walk_read | refill_read;

  assign init_data      = {7'd0, init_next};
  assign head_data      = (md_link & ~(16'h7 << LINK_READERS_LSB)) | (16'(md_readers) << LINK_READERS_LSB);
  assign splice_data    = {7'd0, walk_head};
  assign writeback_data = {capture[15:13], readers_left, capture[9:0]};

  // Every source is exclusive, so the address and data are AND-OR trees
  assign ram_address = ({CELL_BITS{writeback}}    & read2_cell)
                     | ({CELL_BITS{init_write}}   & init_count[CELL_BITS-1:0])
                     | ({CELL_BITS{md_head}}      & md_desc.head)
                     | select_cell(link_grant, link_cell)
                     | ({CELL_BITS{splice_write}} & list_tail)
                     | select_cell(next_grant, next_cell)
                     | select_cell(release_grant, release_head)
                     | ({CELL_BITS{walk_read}}    & walk_cell)
                     | ({CELL_BITS{refill_read}}  & list_head);

  assign ram_write_data = ({16{writeback}}    & writeback_data)
                        | ({16{init_write}}   & init_data)
                        | ({16{md_head}}      & head_data)
                        | select_word(link_grant, link_data)
                        | ({16{splice_write}} & splice_data);

  sram_512x16 u_link (
    .clk             (clk_link),
    .enable          (ram_enable),
    .write           (ram_write),
    .read            (~ram_write),
    .address         (ram_address),
    .write_data      (ram_write_data),
    .read_data       (ram_data),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_data[15:0])
  );

  // A_DOUT feeds these flops and nothing else
  always_ff @(posedge clk_link) begin
    if (read1_any | bist_mode) begin
      capture <= ram_data;
    end
  end

  assign link_rdata = capture;

  // BIST collar
  always_ff @(posedge clk_link or negedge rst_bist_n) begin
    if (!rst_bist_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare & (capture != bist_expect[15:0])) begin
      bist_fail <= 1'b1;
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  assign read1_any = read1_release | read1_walk | read1_refill | (read1_next != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_release <= 1'b0;
      read1_walk    <= 1'b0;
      read1_refill  <= 1'b0;
      read1_next    <= '0;
      read2_release <= 1'b0;
      read2_walk    <= 1'b0;
      read2_refill  <= 1'b0;
      next_valid    <= '0;
    end else begin
      read1_release <= release_any;
      read1_walk    <= walk_read;
      read1_refill  <= refill_read;
      read1_next    <= next_grant;
      read2_release <= read1_release;
      read2_walk    <= read1_walk;
      read2_refill  <= read1_refill;
      next_valid    <= read1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (release_any) begin
      read1_cell <= select_cell(release_grant, release_head);
      read1_tail <= select_cell(release_grant, release_tail);
    end
  end

  always_ff @(posedge clk) begin
    if (read1_release) begin
      read2_cell <= read1_cell;
      read2_tail <= read1_tail;
    end
  end

  // ==========================================================================
  // Reader-count write-back
  // ==========================================================================

  // A release of the same head one cycle earlier read the old count, and
  // its new count is only in the write-back register
  logic writeback_bypass;
  logic writeback_free;

  assign writeback_bypass = wb_valid & (wb_cell == read2_cell);
  assign readers_now      = writeback_bypass ? wb_readers : capture[LINK_READERS_LSB +: 3];
  assign readers_left     = readers_now - 1'b1;
  assign writeback_free   = writeback & (readers_now == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= writeback;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback) begin
      wb_cell    <= read2_cell;
      wb_readers <= readers_left;
    end
  end

  // ==========================================================================
  // Job queue
  // ==========================================================================

  logic                 job_push;
  logic                 job_take;
  logic [1:0]           job_slot;
  logic [CELL_BITS-1:0] push_head;
  logic [CELL_BITS-1:0] push_tail;

  assign job_push = job_accept | writeback_free;
  assign job_take = ~walk_active & (job_count != 2'd0);
  assign job_slot = job_count - 2'(job_take);

  always_comb begin
    if (writeback_free) begin
      push_head = read2_cell;
      push_tail = read2_tail;
    end else begin
      push_head = select_cell(free_grant, free_head);
      push_tail = select_cell(free_grant, free_tail);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_count <= '0;
    end else if (job_push | job_take) begin
      job_count <= job_count + 2'(job_push) - 2'(job_take);
    end
  end

  always_ff @(posedge clk) begin
    if (job_push & (job_slot == 2'd0)) begin
      job_head[0] <= push_head;
      job_tail[0] <= push_tail;
    end else if (job_take) begin
      job_head[0] <= job_head[1];
      job_tail[0] <= job_tail[1];
    end
  end

  always_ff @(posedge clk) begin
    if (job_push & (job_slot == 2'd1)) begin
      job_head[1] <= push_head;
      job_tail[1] <= push_tail;
    end
  end

  // ==========================================================================
  // Walk and splice
  // ==========================================================================

  logic walk_ready;
  logic walk_at_tail;
  logic walk_finish;

  assign walk_ready      = walk_active & ~walk_reading & ~splice_valid;
  assign walk_at_tail    = walk_cell == walk_tail;
  assign walk_finish     = walk_ready & walk_at_tail;
  assign walk_wanted     = walk_ready & ~walk_at_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active  <= 1'b0;
      walk_reading <= 1'b0;
      splice_valid <= 1'b0;
      splice_added <= 1'b0;
    end else begin
      splice_added <= splice_do;
      if (job_take) begin
        walk_active <= 1'b1;
      end else if (splice_do) begin
        walk_active <= 1'b0;
      end
      if (walk_read) begin
        walk_reading <= 1'b1;
      end else if (read2_walk) begin
        walk_reading <= 1'b0;
      end
      if (walk_finish) begin
        splice_valid <= 1'b1;
      end else if (splice_do) begin
        splice_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      walk_head <= job_head[0];
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      walk_cell <= job_head[0];
    end else if (read2_walk) begin
      walk_cell <= capture[LINK_NEXT_LSB +: CELL_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      walk_tail <= job_tail[0];
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      walk_count <= '0;
    end else if (walk_finish | read2_walk) begin
      walk_count <= walk_count + 1'b1;
    end
  end

  // ==========================================================================
  // Free list and prefetch
  // ==========================================================================

  // A splice onto an empty list writes nothing, because the old tail may be
  // prefetched or allocated already. A refill that emptied the list leaves
  // the head alone when it returns, so such a splice is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_head     <= '0;
      list_tail     <= CELL_BITS'(CELLS - 1);
      list_empty    <= 1'b0;
      refill_busy   <= 1'b0;
      refill_update <= 1'b0;
    end else begin
      if (splice_do & list_empty) begin
        list_head <= walk_head;
      end else if (read2_refill & refill_update) begin
        list_head <= capture[LINK_NEXT_LSB +: CELL_BITS];
      end
      if (splice_do) begin
        list_tail <= walk_tail;
      end
      if (splice_do) begin
        list_empty <= 1'b0;
      end else if (refill_read & (list_head == list_tail)) begin
        list_empty <= 1'b1;
      end
      if (refill_read) begin
        refill_busy   <= 1'b1;
        refill_update <= list_head != list_tail;
      end else if (read2_refill) begin
        refill_busy <= 1'b0;
      end
    end
  end

  logic [1:0] prefetch_slot;

  assign prefetch_slot = prefetch_count - 2'(alloc_any);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count <= '0;
    end else if (refill_read | alloc_any) begin
      prefetch_count <= prefetch_count + 2'(refill_read) - 2'(alloc_any);
    end
  end

  always_ff @(posedge clk) begin
    if (refill_read & (prefetch_slot == 2'd0)) begin
      prefetch[0] <= list_head;
    end else if (alloc_any) begin
      prefetch[0] <= prefetch[1];
    end
  end

  always_ff @(posedge clk) begin
    if (refill_read & (prefetch_slot == 2'd1)) begin
      prefetch[1] <= list_head;
    end
  end

  // ==========================================================================
  // Clock requests
  // ==========================================================================

  // md_admit follows PD_RESERVE writes made while this clock is stopped
  assign clock_request = bist_mode
                       | init_req
                       | (alloc_req != '0)
                       | (link_req != '0)
                       | dec_valid
                       | (md_enq_req != '0)
                       | (free_close != '0)
                       | (free_req != '0)
                       | (next_req != '0)
                       | (release_req != '0)
                       | read1_any
                       | read2_release
                       | read2_walk
                       | read2_refill
                       | (next_valid != '0)
                       | pd_check
                       | (pd_admit_valid != '0)
                       | (refuse_event != '0)
                       | (enq_wake != '0)
                       | enq_valid
                       | (md_state != MD_IDLE)
                       | (job_count != 2'd0)
                       | walk_active
                       | splice_added
                       | refill_wanted
                       | (md_admit ^ admit_now);

  assign link_request = bist_mode
                      | bist_compare
                      | bist_clear
                      | init_req
                      | (link_req != '0)
                      | (next_req != '0)
                      | (release_req != '0)
                      | read1_any
                      | read2_release
                      | md_head
                      | splice_valid
                      | walk_wanted
                      | refill_wanted;

endmodule
