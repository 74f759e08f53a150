// ============================================================================
// egress_queues.sv
// PD and MD descriptor FIFOs of one egress port
// ============================================================================

module egress_queues #(
  parameter int MSG_QUEUES = chachani_pkg::MSG_QUEUES
) (
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Enqueue bus
  input  logic                                       enq_valid,
  input  logic                                       enq_class,
  input  logic [1:0]                                 enq_queue,
  input  chachani_pkg::descriptor_t                  enq_desc,
  output logic                                       pd_space,
  output logic [MSG_QUEUES-1:0]                      md_space,

  // Heads and pops
  output logic                                       pd_empty,
  output chachani_pkg::descriptor_t                  pd_head,
  input  logic                                       pd_pop,
  output logic [MSG_QUEUES-1:0]                      md_empty,
  output chachani_pkg::descriptor_t [MSG_QUEUES-1:0] md_head,
  input  logic [MSG_QUEUES-1:0]                      md_pop,

  // PD bypass of an idle port
  output logic                                       pd_bypass_valid,
  output chachani_pkg::descriptor_t                  pd_bypass_desc,
  input  logic                                       pd_bypass_take,

  output logic                                       clock_request
);

  import chachani_pkg::*;

  // Queue 0 is PD, queue 1 + q is MD queue q. The pointers wrap by themselves
  // because the depth is eight.
  localparam int QUEUES       = MSG_QUEUES + 1;
  localparam int POINTER_BITS = 3;
  localparam int COUNT_BITS   = POINTER_BITS + 1;

  logic [QUEUES-1:0]        write;
  logic [QUEUES-1:0]        pop;
  logic [QUEUES-1:0]        space;
  logic [QUEUES-1:0]        empty;
  descriptor_t [QUEUES-1:0] head;

  // ==========================================================================
  // Enqueue routing
  // ==========================================================================

  logic       arrival_pd;
  logic [1:0] md_queue;

  assign arrival_pd = enq_valid & (enq_class == CLASS_PD);

  // Queue numbers beyond the last MD queue fold onto it
  assign md_queue = (enq_queue >= 2'(MSG_QUEUES)) ? 2'(MSG_QUEUES - 1) : enq_queue;

  assign write[0] = arrival_pd & ~pd_bypass_take;

  for (genvar queue = 0; queue < MSG_QUEUES; queue++) begin : gen_md_write
    assign write[queue+1] = enq_valid & (enq_class == CLASS_MD) & (md_queue == 2'(queue));
  end

  assign pop = {md_pop, pd_pop};

  // ==========================================================================
  // FIFOs
  // ==========================================================================

  for (genvar queue = 0; queue < QUEUES; queue++) begin : gen_fifo
    descriptor_t             entry [QUEUE_DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic [COUNT_BITS-1:0]   count_next;

    // Storage
    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : gen_slot
      always_ff @(posedge clk) begin
        if (write[queue] && write_pointer == POINTER_BITS'(slot)) entry[slot] <= enq_desc;
      end
    end

    // Pointers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
      end else if (write[queue]) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= '0;
      end else if (pop[queue]) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end

    // Fill level
    assign count_next = count + COUNT_BITS'(write[queue]) - COUNT_BITS'(pop[queue]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (write[queue] || pop[queue]) begin
        count <= count_next;
      end
    end

    // Space is registered from the next count, so it holds exactly while an
    // entry is free. The queue manager samples it only after every write it
    // has already accepted for this FIFO is counted.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        space[queue] <= 1'b1;
      end else if (write[queue] || pop[queue]) begin
        space[queue] <= count_next != COUNT_BITS'(QUEUE_DEPTH);
      end
    end

    assign empty[queue] = count == '0;
    assign head[queue]  = entry[read_pointer];
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign pd_space = space[0];
  assign md_space = space[QUEUES-1:1];
  assign pd_empty = empty[0];
  assign md_empty = empty[QUEUES-1:1];
  assign pd_head  = head[0];
  assign md_head  = head[QUEUES-1:1];

  assign pd_bypass_valid = arrival_pd;
  assign pd_bypass_desc  = enq_desc;

  assign clock_request = enq_valid | pd_pop | (|md_pop);

endmodule
