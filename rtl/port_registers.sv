// ============================================================================
// port_registers.sv
// Port configuration and frame counters
// ============================================================================

module port_registers #(
  parameter int MSG_QUEUES = chachani_pkg::MSG_QUEUES
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Register bus
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // Counter events
  input  logic                        rx_frame_event,
  input  logic                        rx_error_event,
  input  logic                        drop_event,
  input  logic                        refuse_event,
  input  logic                        disabled_drop_event,
  input  logic                        discard_event,
  input  logic                        tx_frame_event,

  // Configuration
  output logic                        port_enable,
  output logic [MSG_QUEUES-1:0][15:0] shaper_rate,
  output logic [MSG_QUEUES-1:0][15:0] shaper_burst,
  output logic [MSG_QUEUES-1:0]       burst_load,

  output logic                        clock_request
);

  import chachani_pkg::*;

  localparam int COUNTERS = 4;

  // ==========================================================================
  // Request stage
  // ==========================================================================

  // The bus crosses the die from u_regs, so it is registered beside the
  // slice before any decode.
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic access;
  logic write_access;
  logic read_access;

  // A request still high in its acknowledge cycle is the same access
  assign access       = request_valid & ~reg_ack;
  assign write_access = access & request_write;
  assign read_access  = access & ~request_write;

  logic                  control_select;
  logic [MSG_QUEUES-1:0] rate_select;
  logic [MSG_QUEUES-1:0] burst_select;
  logic [COUNTERS-1:0]   counter_select;

  assign control_select = request_addr == PORT_CONTROL;

  for (genvar queue = 0; queue < MSG_QUEUES; queue++) begin : gen_shaper_select
    assign rate_select[queue]  = request_addr == PORT_SHAPER_BASE + 8'(8 * queue);
    assign burst_select[queue] = request_addr == PORT_SHAPER_BASE + 8'(8 * queue + 4);
  end

  // RX_FRAMES, RX_ERRORS, DROPS and TX_FRAMES are consecutive words
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter_select
    assign counter_select[index] = request_addr == PORT_RX_FRAMES + 8'(4 * index);
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b1;
    end else if (write_access && control_select) begin
      port_enable <= request_wdata[0];
    end
  end

  for (genvar queue = 0; queue < MSG_QUEUES; queue++) begin : gen_shaper_registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shaper_rate[queue] <= 16'hFFFF;
      end else if (write_access && rate_select[queue]) begin
        shaper_rate[queue] <= request_wdata[15:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shaper_burst[queue] <= 16'hFFFF;
      end else if (write_access && burst_select[queue]) begin
        shaper_burst[queue] <= request_wdata[15:0];
      end
    end

    // The bucket takes the new burst one cycle after the write
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        burst_load[queue] <= 1'b0;
      end else begin
        burst_load[queue] <= write_access & burst_select[queue];
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][2:0]  event_count;
  logic [COUNTERS-1:0][2:0]  increment;

  assign event_count[0] = 3'(rx_frame_event);
  assign event_count[1] = 3'(rx_error_event);
  assign event_count[2] = 3'(drop_event) + 3'(refuse_event) + 3'(disabled_drop_event) + 3'(discard_event);
  assign event_count[3] = 3'(tx_frame_event);

  // Events arrive over long wires, so they are registered before the adders.
  // A written counter takes the write data and adds that cycle's events in
  // the next one, which keeps the adders off the register bus path.
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
    logic counter_write;

    assign counter_write = write_access & counter_select[index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        increment[index] <= '0;
      end else if (counter_write) begin
        increment[index] <= event_count[index] + increment[index];
      end else begin
        increment[index] <= event_count[index];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (counter_write) begin
        counter[index] <= request_wdata;
      end else if (increment[index] != 3'd0) begin
        counter[index] <= counter[index] + 32'(increment[index]);
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (control_select) read_value = {31'b0, port_enable};
    for (int queue = 0; queue < MSG_QUEUES; queue++) begin
      if (rate_select[queue]) read_value = {16'b0, shaper_rate[queue]};
      if (burst_select[queue]) read_value = {16'b0, shaper_burst[queue]};
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_select[index]) read_value = counter[index];
    end
  end

  always_ff @(posedge clk) begin
    if (read_access) reg_rdata <= read_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access;
    end
  end

  // Events from units behind other gates must open this one
  assign clock_request = reg_req
                       | request_valid
                       | reg_ack
                       | (|burst_load)
                       | (|increment)
                       | rx_frame_event
                       | rx_error_event
                       | drop_event
                       | refuse_event
                       | disabled_drop_event
                       | discard_event
                       | tx_frame_event;

endmodule
