// ============================================================================
// egress_scheduler.sv
// Frame selection and transmit start of one port
// ============================================================================

module egress_scheduler #(
  parameter int MSG_QUEUES = chachani_pkg::MSG_QUEUES
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       port_enable,

  // Queues
  input  logic                                       pd_empty,
  input  chachani_pkg::descriptor_t                  pd_head,
  output logic                                       pd_pop,
  input  logic [MSG_QUEUES-1:0]                      md_empty,
  input  chachani_pkg::descriptor_t [MSG_QUEUES-1:0] md_head,
  output logic [MSG_QUEUES-1:0]                      md_pop,
  input  logic                                       pd_bypass_valid,
  input  chachani_pkg::descriptor_t                  pd_bypass_desc,
  output logic                                       pd_bypass_take,

  // Shapers
  input  logic [MSG_QUEUES-1:0]                      shaper_eligible,
  input  logic [MSG_QUEUES-1:0]                      shaper_filling,
  output logic                                       shaper_tick,
  output logic [MSG_QUEUES-1:0]                      shaper_charge,
  output logic [chachani_pkg::LENGTH_BITS-1:0]       charge_length,

  // Transmit reader
  output logic                                       tx_start,
  output chachani_pkg::descriptor_t                  tx_desc,
  output logic                                       tx_resend,
  output logic                                       tx_discard,
  input  logic                                       tx_idle,

  // RMII transmitter (tx_start_seen is in the clk_rmii domain)
  output logic                                       tx_start_toggle,
  input  logic                                       tx_start_seen,
  input  logic                                       rmii_reset,

  output logic                                       discard_event,
  output logic                                       clock_request
);

  import chachani_pkg::*;

  localparam int TICK_BITS = 10;

  localparam logic [TICK_BITS-1:0] TICK_LAST = TICK_BITS'(SHAPER_TICK_CYCLES - 1);

  // ==========================================================================
  // Shaper tick
  // ==========================================================================

  logic                 counting;
  logic [TICK_BITS-1:0] tick_count;
  logic                 tick_due;

  // Any bucket below its burst keeps the tick running, so an idle gap refills
  assign counting = |shaper_filling;
  assign tick_due = tick_count == TICK_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else if (counting || tick_count != '0) begin
      tick_count <= counting ? tick_count + 1'b1 : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shaper_tick <= 1'b0;
    end else begin
      shaper_tick <= counting & tick_due;
    end
  end

  // ==========================================================================
  // Transmitter status
  // ==========================================================================

  logic seen_sync;
  logic transmitter_free;

  sync_cell u_seen_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tx_start_seen),
    .q     (seen_sync)
  );

  // Free once the transmitter has taken the last start and the reader is
  // done. The reader turns busy a cycle after a start, and a discard turns
  // no toggle, so the start in flight also holds the next one.
  assign transmitter_free = tx_idle & ~tx_start & (tx_start_toggle == seen_sync) & ~rmii_reset;

  // ==========================================================================
  // Selection
  // ==========================================================================

  // A disabled port discards its queue in order, PD first, with no shaper
  // taking part
  logic                  ready;
  logic [MSG_QUEUES-1:0] md_ready;
  logic [MSG_QUEUES-1:0] md_start;
  logic                  md_any;
  logic                  start;
  logic                  transmit;
  descriptor_t           selected;

  assign ready = transmitter_free;

  // An MD start is held off the cycle before a tick and the tick cycle, so its
  // charge never reaches a shaper while the shaper adds or limits a refill.
  assign md_ready = port_enable ? ~md_empty & shaper_eligible & {MSG_QUEUES{~tick_due & ~shaper_tick}}
                                : ~md_empty;

  always_comb begin
    md_start = '0;
    for (int queue = MSG_QUEUES - 1; queue >= 0; queue--) begin
      if (md_ready[queue]) md_start = MSG_QUEUES'(1) << queue;
    end
  end

  assign md_any = |md_ready;

  assign pd_pop         = ready & ~tx_resend & ~pd_empty;
  assign pd_bypass_take = ready & ~tx_resend & pd_empty & pd_bypass_valid;
  assign md_pop         = md_start & {MSG_QUEUES{ready & ~tx_resend & pd_empty & ~pd_bypass_valid}};
  assign start          = ready & (tx_resend | ~pd_empty | pd_bypass_valid | md_any);
  assign transmit       = start & port_enable;

  always_comb begin
    selected = pd_bypass_desc;
    if (!pd_empty) selected = pd_head;
    if (pd_empty && !pd_bypass_valid) begin
      for (int queue = 0; queue < MSG_QUEUES; queue++) begin
        if (md_start[queue]) selected = md_head[queue];
      end
    end
  end

  // ==========================================================================
  // Start
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_start <= 1'b0;
    end else begin
      tx_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !tx_resend) tx_desc <= selected;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shaper_charge <= '0;
    end else begin
      shaper_charge <= md_pop & {MSG_QUEUES{port_enable}};
    end
  end

  // Discarded copies are read and released without reaching the
  // transmitter, and each counts as a drop of the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_discard    <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      if (start) tx_discard <= ~port_enable;
      discard_event <= start & ~port_enable;
    end
  end

  assign charge_length = tx_desc.length;

  // The transmitter clears its seen flag in reset, so the toggle is cleared
  // with it to keep the two in step afterwards.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_start_toggle <= 1'b0;
    end else if (rmii_reset) begin
      tx_start_toggle <= 1'b0;
    end else if (transmit) begin
      tx_start_toggle <= ~tx_start_toggle;
    end
  end

  // ==========================================================================
  // Resend after an RMII reset
  // ==========================================================================

  // A frame is started in the core ahead of the transmitter, while the one
  // before it is still on the wire. The RMII reset clears the seen flag, so
  // whether the transmitter took the start is held here through the reset.
  // The seen flag turns with the SFD dibit, before the link partner samples
  // it, so the start stays pending for four cycles after the flag returns,
  // longer than one clk_rmii period.
  logic       start_pending;
  logic [1:0] seen_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      seen_count    <= '0;
    end else if (transmit) begin
      start_pending <= 1'b1;
      seen_count    <= '0;
    end else if (start_pending && !rmii_reset && tx_start_toggle == seen_sync) begin
      if (seen_count == 2'd3) start_pending <= 1'b0;
      seen_count <= seen_count + 1'b1;
    end
  end

  // A start still pending at the reset has put its preamble, and at most its
  // SFD and the data dibits of the few clk_rmii cycles after it, on the pins
  // (interface specification 9.2 gives the bound). The reader drops that copy
  // without releasing it, and the descriptor is started again from its head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_resend <= 1'b0;
    end else if (rmii_reset && start_pending) begin
      tx_resend <= 1'b1;
    end else if (start) begin
      tx_resend <= 1'b0;
    end
  end

  // ==========================================================================
  // Clock request
  // ==========================================================================

  logic waiting;

  assign waiting = tx_resend | ~pd_empty | pd_bypass_valid | ~&md_empty;

  assign clock_request = waiting
                       | start_pending
                       | (rmii_reset & tx_start_toggle)
                       | counting
                       | (tick_count != '0)
                       | shaper_tick
                       | (|shaper_charge)
                       | discard_event
                       | tx_start;

endmodule
