// ============================================================================
// rmii_rx.sv
// RMII receive, SFD search and byte assembly
// ============================================================================

module rmii_rx (
  input  logic        clk_free,
  input  logic        clk,
  input  logic        rst_n,

  // Pins
  input  logic [1:0]  rmii_rxd,
  input  logic        rmii_crs_dv,
  input  logic        rmii_rx_er,

  // Admission
  input  logic        frame_accept,
  input  logic        core_down,

  // Receive FIFO, entries {bad, eof, sof, byte}
  output logic        fifo_write,
  output logic [10:0] fifo_data,
  input  logic        fifo_full,

  output logic        crs_dv_captured,
  output logic        busy,
  output logic        frame_active
);

  // ==========================================================================
  // Input capture
  // ==========================================================================

  // Captured on the free-running clock because crs_dv must open the gate.
  // They take no reset, so the receiver sees the real crs_dv as soon as its
  // own reset ends and cannot mistake the middle of a frame for its start.
  logic [1:0] rxd_q;
  logic       crs_dv_q;
  logic       rx_er_q;

  always_ff @(posedge clk_free) begin
    rxd_q    <= rmii_rxd;
    crs_dv_q <= rmii_crs_dv;
    rx_er_q  <= rmii_rx_er;
  end

  assign crs_dv_captured = crs_dv_q;

  // ==========================================================================
  // Frame accept synchronizer
  // ==========================================================================

  logic accept_sync;

  sync_cell u_accept_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_accept),
    .q     (accept_sync)
  );

  // ==========================================================================
  // Receive state
  // ==========================================================================

  typedef enum logic [1:0] {
    STATE_WAIT,
    STATE_IDLE,
    STATE_HUNT,
    STATE_RECEIVE
  } state_t;

  state_t     state;
  logic [1:0] previous_dibit;
  logic [1:0] dibit_index;
  logic [5:0] partial_byte;
  logic       first_byte;
  logic       wrote_byte;
  logic       preamble_error;
  logic       error_seen;
  logic       overflow;
  logic       marker_pending;

  logic       sfd_found;
  logic       start_frame;
  logic       receiving;
  logic       byte_done;
  logic       frame_end;
  logic       marker_write;

  assign sfd_found    = (state == STATE_HUNT) & crs_dv_q & (previous_dibit == 2'b01) & (rxd_q == 2'b11);
  assign start_frame  = sfd_found & accept_sync & ~marker_pending;
  assign receiving    = (state == STATE_RECEIVE) & crs_dv_q;
  assign byte_done    = receiving & (dibit_index == 2'd3);
  assign frame_end    = (state == STATE_RECEIVE) & ~crs_dv_q & wrote_byte;
  assign marker_write = (frame_end | marker_pending) & ~fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_WAIT;
      marker_pending <= 1'b0;
    end else if (core_down) begin
      state          <= STATE_WAIT;
      marker_pending <= 1'b0;
    end else begin
      case (state)
        STATE_WAIT: begin
          if (!crs_dv_q) state <= STATE_IDLE;
        end

        STATE_IDLE: begin
          if (crs_dv_q) state <= STATE_HUNT;
        end

        STATE_HUNT: begin
          if (!crs_dv_q) state <= STATE_IDLE;
          else if (start_frame) state <= STATE_RECEIVE;
          else if (sfd_found) state <= STATE_WAIT;
        end

        STATE_RECEIVE: begin
          if (!crs_dv_q) state <= STATE_IDLE;
        end

        default: state <= STATE_WAIT;
      endcase

      if (frame_end && fifo_full) marker_pending <= 1'b1;
      else if (marker_write) marker_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Byte assembly
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE || state == STATE_HUNT) previous_dibit <= rxd_q;
  end

  always_ff @(posedge clk) begin
    if (receiving) partial_byte <= {rxd_q, partial_byte[5:2]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dibit_index <= '0;
      first_byte  <= 1'b0;
      wrote_byte  <= 1'b0;
    end else if (start_frame) begin
      dibit_index <= '0;
      first_byte  <= 1'b1;
      wrote_byte  <= 1'b0;
    end else if (receiving) begin
      dibit_index <= dibit_index + 1'b1;
      if (byte_done) first_byte <= 1'b0;
      if (byte_done) wrote_byte <= 1'b1;
    end
  end

  // ==========================================================================
  // Error tracking
  // ==========================================================================

  // Flags stay until the end marker is written, which may wait for space
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble_error <= 1'b0;
      error_seen     <= 1'b0;
      overflow       <= 1'b0;
    end else begin
      if (state == STATE_IDLE) preamble_error <= crs_dv_q & rx_er_q;
      else if (state == STATE_HUNT && crs_dv_q && rx_er_q) preamble_error <= 1'b1;

      if (start_frame) error_seen <= preamble_error | rx_er_q;
      else if (receiving && rx_er_q) error_seen <= 1'b1;

      if (start_frame) overflow <= 1'b0;
      else if (byte_done && fifo_full) overflow <= 1'b1;
    end
  end

  // ==========================================================================
  // FIFO write
  // ==========================================================================

  assign fifo_write = (byte_done | marker_write) & ~core_down;

  always_comb begin
    if (byte_done) fifo_data = {1'b0, 1'b0, first_byte, rxd_q, partial_byte};
    else fifo_data = {error_seen | overflow, 1'b1, 1'b0, 8'h00};
  end

  // frame_active crosses into the core, so it leaves from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) frame_active <= 1'b0;
    else frame_active <= (state == STATE_RECEIVE) | marker_pending;
  end

  assign busy = (state != STATE_IDLE) | marker_pending | frame_active;

endmodule
