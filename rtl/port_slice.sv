// ============================================================================
// port_slice.sv
// Receive, transmit, queues and registers of one port
// ============================================================================

module port_slice
  import chachani_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_rmii,
  input  logic                        clk_rmii_free,
  input  logic                        rst_core_n,
  input  logic                        rst_rmii_n,
  input  logic                        test_mode,

  // RMII pins
  input  logic [1:0]                  rmii_rxd,
  input  logic                        rmii_crs_dv,
  input  logic                        rmii_rx_er,
  output logic [1:0]                  rmii_txd,
  output logic                        rmii_tx_en,

  // Clock control
  output logic                        core_request,
  output logic                        rmii_request,
  input  logic                        frame_accept,
  output logic                        frame_idle,
  output logic                        tx_start_toggle,
  input  logic                        tx_start_sync,
  output logic                        tx_start_seen,

  // Receive stream
  output logic                        rx_valid,
  output logic [7:0]                  rx_data,
  output logic                        rx_sof,
  output logic                        rx_eof,
  output logic                        rx_bad,

  // Lookup
  output logic                        lk_req,
  output logic                        lk_trdp,
  output logic [KEY_BITS-1:0]         lk_key,
  output logic [SET_BITS-1:0]         lk_set0,
  output logic [SET_BITS-1:0]         lk_set1,
  input  logic                        lk_grant,
  input  logic                        lookup_pending,

  // Enqueue
  input  logic                        enq_valid,
  input  logic                        enq_class,
  input  logic [1:0]                  enq_queue,
  input  descriptor_t                 enq_desc,
  input  logic                        enq_wake,
  output logic                        pd_space,
  output logic [MSG_QUEUES-1:0]       md_space,

  // Transmit reader
  output logic                        tx_start,
  output descriptor_t                 tx_desc,
  output logic                        tx_resend,
  input  logic                        tx_idle,
  input  logic                        tx_valid,
  input  logic [7:0]                  tx_data,
  input  logic                        tx_last,
  input  logic                        tx_bad,
  output logic                        tx_ready,

  // Counter events from the spine
  input  logic                        drop_event,
  input  logic                        refuse_event,

  // PORT_CONTROL[0] for the admission rules
  output logic                        port_enable,

  // Register bus
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata
);

  // ==========================================================================
  // Receive path
  // ==========================================================================

  logic        rx_fifo_write;
  logic [10:0] rx_fifo_wdata;
  logic        rx_fifo_full;
  logic        rx_fifo_read;
  logic [10:0] rx_fifo_rdata;
  logic        rx_fifo_empty;
  logic        rx_core_down;
  logic        rx_rmii_down;
  logic        crs_dv_captured;
  logic        rmii_rx_busy;
  logic        rmii_rx_active;

  rmii_rx u_rmii_rx (
    .clk_free        (clk_rmii_free),
    .clk             (clk_rmii),
    .rst_n           (rst_rmii_n),
    .rmii_rxd        (rmii_rxd),
    .rmii_crs_dv     (rmii_crs_dv),
    .rmii_rx_er      (rmii_rx_er),
    .frame_accept    (frame_accept),
    .core_down       (rx_core_down),
    .fifo_write      (rx_fifo_write),
    .fifo_data       (rx_fifo_wdata),
    .fifo_full       (rx_fifo_full),
    .crs_dv_captured (crs_dv_captured),
    .busy            (rmii_rx_busy),
    .frame_active    (rmii_rx_active)
  );

  async_fifo #(
    .WIDTH (11),
    .DEPTH (4)
  ) u_rx_fifo (
    .test_mode     (test_mode),
    .wr_clk        (clk_rmii),
    .wr_rst_n      (rst_rmii_n),
    .wr_en         (rx_fifo_write),
    .wr_data       (rx_fifo_wdata),
    .wr_full       (rx_fifo_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_empty      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wr_peer_reset (rx_core_down),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core_n),
    .rd_en         (rx_fifo_read),
    .rd_data       (rx_fifo_rdata),
    .rd_empty      (rx_fifo_empty),
    .rd_peer_reset (rx_rmii_down)
  );

  logic parser_busy;
  logic rx_frame_event;
  logic rx_error_event;
  logic disabled_drop_event;

  rx_parser u_parser (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .fifo_read           (rx_fifo_read),
    .fifo_data           (rx_fifo_rdata),
    .fifo_empty          (rx_fifo_empty),
    .rmii_down           (rx_rmii_down),
    .port_enable         (port_enable),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data),
    .rx_sof              (rx_sof),
    .rx_eof              (rx_eof),
    .rx_bad              (rx_bad),
    .lk_req              (lk_req),
    .lk_trdp             (lk_trdp),
    .lk_key              (lk_key),
    .lk_set0             (lk_set0),
    .lk_set1             (lk_set1),
    .lk_grant            (lk_grant),
    .rx_frame_event      (rx_frame_event),
    .rx_error_event      (rx_error_event),
    .disabled_drop_event (disabled_drop_event),
    .busy                (parser_busy)
  );

  // ==========================================================================
  // Egress queues and scheduling
  // ==========================================================================

  logic                               pd_empty;
  descriptor_t                        pd_head;
  logic                               pd_pop;
  logic [MSG_QUEUES-1:0]              md_empty;
  descriptor_t [MSG_QUEUES-1:0]       md_head;
  logic [MSG_QUEUES-1:0]              md_pop;
  logic                               pd_bypass_valid;
  descriptor_t                        pd_bypass_desc;
  logic                               pd_bypass_take;
  logic                               queues_request;

  egress_queues u_queues (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .enq_valid       (enq_valid),
    .enq_class       (enq_class),
    .enq_queue       (enq_queue),
    .enq_desc        (enq_desc),
    .pd_space        (pd_space),
    .md_space        (md_space),
    .pd_empty        (pd_empty),
    .pd_head         (pd_head),
    .pd_pop          (pd_pop),
    .md_empty        (md_empty),
    .md_head         (md_head),
    .md_pop          (md_pop),
    .pd_bypass_valid (pd_bypass_valid),
    .pd_bypass_desc  (pd_bypass_desc),
    .pd_bypass_take  (pd_bypass_take),
    .clock_request   (queues_request)
  );

  logic [MSG_QUEUES-1:0]              shaper_eligible;
  logic [MSG_QUEUES-1:0]              shaper_filling;
  logic [MSG_QUEUES-1:0]              shaper_request;
  logic                               shaper_tick;
  logic [MSG_QUEUES-1:0]              shaper_charge;
  logic [LENGTH_BITS-1:0]             charge_length;
  logic [MSG_QUEUES-1:0][15:0]        shaper_rate;
  logic [MSG_QUEUES-1:0][15:0]        shaper_burst;
  logic [MSG_QUEUES-1:0]              burst_load;

  for (genvar queue = 0; queue < MSG_QUEUES; queue++) begin : u_shaper
    shaper u_unit (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .rate          (shaper_rate[queue]),
      .burst         (shaper_burst[queue]),
      .burst_load    (burst_load[queue]),
      .tick          (shaper_tick),
      .charge        (shaper_charge[queue]),
      .charge_length (charge_length),
      .eligible      (shaper_eligible[queue]),
      .filling       (shaper_filling[queue]),
      .clock_request (shaper_request[queue])
    );
  end

  // New frames start only while the port accepts frames and the framer is
  // free, so a stop request leaves every port at a frame boundary.
  logic framer_idle;
  logic transmit_free;
  logic tx_core_down;
  logic tx_rmii_down;
  logic tx_discard;
  logic discard_event;
  logic sched_request;

  assign transmit_free = tx_idle & framer_idle & frame_accept;

  egress_scheduler u_sched (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .port_enable     (port_enable),
    .pd_empty        (pd_empty),
    .pd_head         (pd_head),
    .pd_pop          (pd_pop),
    .md_empty        (md_empty),
    .md_head         (md_head),
    .md_pop          (md_pop),
    .pd_bypass_valid (pd_bypass_valid),
    .pd_bypass_desc  (pd_bypass_desc),
    .pd_bypass_take  (pd_bypass_take),
    .shaper_eligible (shaper_eligible),
    .shaper_filling  (shaper_filling),
    .shaper_tick     (shaper_tick),
    .shaper_charge   (shaper_charge),
    .charge_length   (charge_length),
    .tx_start        (tx_start),
    .tx_desc         (tx_desc),
    .tx_resend       (tx_resend),
    .tx_discard      (tx_discard),
    .tx_idle         (transmit_free),
    .tx_start_toggle (tx_start_toggle),
    .tx_start_seen   (tx_start_seen),
    .rmii_reset      (tx_rmii_down),
    .discard_event   (discard_event),
    .clock_request   (sched_request)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  logic       tx_fifo_write;
  logic [8:0] tx_fifo_wdata;
  logic       tx_fifo_full;
  logic       tx_fifo_drained;
  logic       tx_fifo_read;
  logic [8:0] tx_fifo_rdata;
  logic       tx_fifo_empty;
  logic       tx_frame_event;
  logic       framer_busy;
  logic       rmii_tx_busy;
  logic       rmii_tx_active;

  tx_framer u_framer (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .rmii_down      (tx_rmii_down),
    .resend         (tx_resend),
    .discard        (tx_discard),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .tx_last        (tx_last),
    .tx_bad         (tx_bad),
    .tx_ready       (tx_ready),
    .fifo_write     (tx_fifo_write),
    .fifo_data      (tx_fifo_wdata),
    .fifo_full      (tx_fifo_full),
    .tx_frame_event (tx_frame_event),
    .idle           (framer_idle),
    .busy           (framer_busy)
  );

  async_fifo #(
    .WIDTH (9),
    .DEPTH (4)
  ) u_tx_fifo (
    .test_mode     (test_mode),
    .wr_clk        (clk_core),
    .wr_rst_n      (rst_core_n),
    .wr_en         (tx_fifo_write),
    .wr_data       (tx_fifo_wdata),
    .wr_full       (tx_fifo_full),
    .wr_empty      (tx_fifo_drained),
    .wr_peer_reset (tx_rmii_down),
    .rd_clk        (clk_rmii),
    .rd_rst_n      (rst_rmii_n),
    .rd_en         (tx_fifo_read),
    .rd_data       (tx_fifo_rdata),
    .rd_empty      (tx_fifo_empty),
    .rd_peer_reset (tx_core_down)
  );

  rmii_tx u_rmii_tx (
    .clk           (clk_rmii),
    .rst_n         (rst_rmii_n),
    .tx_start_sync (tx_start_sync),
    .tx_start_seen (tx_start_seen),
    .core_down     (tx_core_down),
    .fifo_read     (tx_fifo_read),
    .fifo_data     (tx_fifo_rdata),
    .fifo_empty    (tx_fifo_empty),
    .rmii_txd      (rmii_txd),
    .rmii_tx_en    (rmii_tx_en),
    .busy          (rmii_tx_busy),
    .frame_active  (rmii_tx_active)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic regs_request;

  port_registers u_port_regs (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .rx_frame_event      (rx_frame_event),
    .rx_error_event      (rx_error_event),
    .drop_event          (drop_event),
    .refuse_event        (refuse_event),
    .disabled_drop_event (disabled_drop_event),
    .discard_event       (discard_event),
    .tx_frame_event      (tx_frame_event),
    .port_enable         (port_enable),
    .shaper_rate         (shaper_rate),
    .shaper_burst        (shaper_burst),
    .burst_load          (burst_load),
    .clock_request       (regs_request)
  );

  // ==========================================================================
  // Frame boundary status
  // ==========================================================================

  logic rx_active_sync;
  logic tx_active_sync;

  sync_cell u_rx_active_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rmii_rx_active),
    .q     (rx_active_sync)
  );

  sync_cell u_tx_active_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rmii_tx_active),
    .q     (tx_active_sync)
  );

  // A frame can still be accepted on the RMII side until the stop has crossed
  // there and the receiver's state has crossed back, about 100 ns. The idle
  // report waits 15 cycles after frame_accept falls to cover that.
  logic [3:0] stop_count;
  logic       stop_settled;
  logic       stop_count_step;

  assign stop_settled    = &stop_count;
  assign stop_count_step = frame_accept ? (stop_count != '0) : ~stop_settled;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) stop_count <= '0;
    else if (stop_count_step) stop_count <= frame_accept ? '0 : stop_count + 1'b1;
  end

  assign frame_idle = stop_settled
                    & ~rx_active_sync
                    & ~tx_active_sync
                    & rx_fifo_empty
                    & ~parser_busy
                    & framer_idle
                    & tx_fifo_drained
                    & tx_idle;

  // ==========================================================================
  // Clock requests
  // ==========================================================================

  assign core_request = queues_request
                      | sched_request
                      | (|shaper_request)
                      | regs_request
                      | lookup_pending
                      | enq_wake
                      | enq_valid
                      | reg_req
                      | drop_event
                      | refuse_event
                      | tx_valid
                      | parser_busy
                      | framer_busy
                      | ~rx_fifo_empty
                      | ~tx_fifo_drained
                      | rx_rmii_down
                      | tx_rmii_down
                      | rx_active_sync
                      | tx_active_sync
                      | stop_count_step;

  assign rmii_request = crs_dv_captured
                      | rmii_rx_busy
                      | rmii_tx_busy
                      | rx_core_down
                      | tx_core_down;

endmodule
