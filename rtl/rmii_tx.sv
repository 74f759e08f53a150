// ============================================================================
// rmii_tx.sv
// RMII transmit, preamble and interframe gap
// ============================================================================

module rmii_tx (
  input  logic       clk,
  input  logic       rst_n,

  // Start handshake
  input  logic       tx_start_sync,
  output logic       tx_start_seen,
  input  logic       core_down,

  // Transmit FIFO, entries {last, byte}
  output logic       fifo_read,
  input  logic [8:0] fifo_data,
  input  logic       fifo_empty,

  // Pins
  output logic [1:0] rmii_txd,
  output logic       rmii_tx_en,

  output logic       busy,
  output logic       frame_active
);

  // The gap state ends at count 46 because the idle cycle that follows it is
  // the 48th with tx_en low
  localparam logic [5:0] PREAMBLE_LAST = 6'd31;
  localparam logic [5:0] SFD_DIBIT     = 6'd30;
  localparam logic [5:0] GAP_LAST      = 6'd46;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREAMBLE,
    STATE_DATA,
    STATE_FLUSH,
    STATE_GAP
  } state_t;

  state_t     state;
  logic [5:0] count;
  logic [1:0] dibit_index;
  logic [5:0] remaining;
  logic       last_byte;

  // ==========================================================================
  // Byte fetch
  // ==========================================================================

  logic start;
  logic need_byte;
  logic underrun;

  assign start     = (state == STATE_IDLE) & (tx_start_sync != tx_start_seen);
  assign need_byte = ((state == STATE_PREAMBLE) & (count == PREAMBLE_LAST))
                   | ((state == STATE_DATA) & (dibit_index == 2'd3) & ~last_byte);
  assign underrun  = need_byte & fifo_empty;

  assign fifo_read = ~core_down & ((need_byte & ~fifo_empty) | ((state == STATE_FLUSH) & ~fifo_empty));

  // ==========================================================================
  // Transmit state
  // ==========================================================================

  // Either reset leaves the transmitter in the gap, so a frame cut by it is
  // followed by a whole interframe gap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_GAP;
      count         <= '0;
      tx_start_seen <= 1'b0;
    end else if (core_down) begin
      state         <= STATE_GAP;
      count         <= '0;
      tx_start_seen <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_PREAMBLE;
            count <= '0;
          end
        end

        // The start is acknowledged with the SFD dibit, so a reset that
        // leaves only preamble on the pins finds the start still pending
        // in the core and the frame is sent again
        STATE_PREAMBLE: begin
          if (count == SFD_DIBIT) tx_start_seen <= ~tx_start_seen;
          if (underrun) state <= STATE_FLUSH;
          else if (need_byte) state <= STATE_DATA;
          else count <= count + 1'b1;
        end

        STATE_DATA: begin
          if (underrun) begin
            state <= STATE_FLUSH;
          end else if (dibit_index == 2'd3 && last_byte) begin
            state <= STATE_GAP;
            count <= '0;
          end
        end

        STATE_FLUSH: begin
          if (fifo_read && fifo_data[8]) begin
            state <= STATE_GAP;
            count <= '0;
          end
        end

        STATE_GAP: begin
          if (count == GAP_LAST) state <= STATE_IDLE;
          else count <= count + 1'b1;
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Dibit shift
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (need_byte && !fifo_empty) remaining <= fifo_data[7:2];
    else if (state == STATE_DATA) remaining <= {2'b00, remaining[5:2]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dibit_index <= '0;
      last_byte   <= 1'b0;
    end else if (need_byte && !fifo_empty) begin
      dibit_index <= '0;
      last_byte   <= fifo_data[8];
    end else if (state == STATE_DATA) begin
      dibit_index <= dibit_index + 1'b1;
    end
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  // Preamble is 31 dibits of 01, then the 11 that closes the SFD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmii_tx_en <= 1'b0;
      rmii_txd   <= 2'b00;
    end else if (core_down) begin
      rmii_tx_en <= 1'b0;
      rmii_txd   <= 2'b00;
    end else if (start) begin
      rmii_tx_en <= 1'b1;
      rmii_txd   <= 2'b01;
    end else if (state == STATE_PREAMBLE && !need_byte) begin
      rmii_txd   <= (count == SFD_DIBIT) ? 2'b11 : 2'b01;
    end else if (need_byte && !fifo_empty) begin
      rmii_txd   <= fifo_data[1:0];
    end else if (underrun || (state == STATE_DATA && dibit_index == 2'd3)) begin
      rmii_tx_en <= 1'b0;
      rmii_txd   <= 2'b00;
    end else if (state == STATE_DATA) begin
      rmii_txd   <= remaining[1:0];
    end
  end

  // frame_active crosses into the core, so it leaves from a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) frame_active <= 1'b0;
    else frame_active <= (state == STATE_PREAMBLE) | (state == STATE_DATA) | (state == STATE_FLUSH);
  end

  assign busy = (state != STATE_IDLE) | frame_active;

endmodule
