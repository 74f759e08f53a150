// ============================================================================
// tx_framer.sv
// Transmit FCS regeneration and stomping
// ============================================================================

module tx_framer
  import chachani_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rmii_down,
  input  logic       resend,
  input  logic       discard,

  // Stream from the reader
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  input  logic       tx_bad,
  output logic       tx_ready,

  // Transmit FIFO, entries {last, byte}
  output logic       fifo_write,
  output logic [8:0] fifo_data,
  input  logic       fifo_full,

  output logic       tx_frame_event,
  output logic       idle,
  output logic       busy
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;

  // Reflected CRC-32, one byte LSB first
  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = (value >> 1) ^ (CRC_POLYNOMIAL & {32{value[0] ^ data[bit_index]}});
    end
    return value;
  endfunction

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_APPEND,
    STATE_DISCARD
  } state_t;

  state_t                 state;
  logic [7:0]             hold [4];
  logic [2:0]             held_count;
  logic [LENGTH_BITS-1:0] byte_count;
  logic [31:0]            crc;
  logic [1:0]             append_index;
  logic                   stomp;
  logic                   quiet;
  logic                   drop;

  // A copy to be resent is dropped whole and not counted, since the frame
  // is started again after the RMII reset. A discarded copy is counted as a
  // drop by the scheduler.
  assign quiet = resend | discard;
  assign drop  = rmii_down | quiet;

  // ==========================================================================
  // Byte intake
  // ==========================================================================

  // Four bytes are held back, so the old FCS is never sent
  logic hold_full;
  logic forwarding;
  logic take;
  logic push_data;
  logic length_bad;

  assign hold_full  = held_count[2];
  assign forwarding = (state == STATE_IDLE) | (state == STATE_DATA);
  assign tx_ready   = (forwarding & (~hold_full | ~fifo_full)) | (state == STATE_DISCARD);
  assign take       = tx_valid & tx_ready;
  assign push_data  = take & forwarding & hold_full & ~drop;
  assign length_bad = (state == STATE_IDLE)
                    | (byte_count < LENGTH_BITS'(MIN_FRAME_BYTES - 1))
                    | (byte_count > LENGTH_BITS'(MAX_FRAME_BYTES - 1));

  always_ff @(posedge clk) begin
    if (take && forwarding) begin
      hold[0] <= hold[1];
      hold[1] <= hold[2];
      hold[2] <= hold[3];
      hold[3] <= tx_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held_count <= '0;
    else if (take && tx_last) held_count <= '0;
    else if (take && forwarding && !hold_full) held_count <= held_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (take && state == STATE_IDLE) byte_count <= 11'd1;
    else if (take && byte_count != '1) byte_count <= byte_count + 1'b1;
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  logic append_write;
  logic append_done;

  assign append_write = (state == STATE_APPEND) & ~fifo_full & ~drop;
  assign append_done  = append_write & (append_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      tx_frame_event <= 1'b0;
    end else begin
      tx_frame_event <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (take && drop && tx_last) tx_frame_event <= ~quiet;
          else if (take && drop) state <= STATE_DISCARD;
          else if (take && tx_last) state <= STATE_APPEND;
          else if (take) state <= STATE_DATA;
        end

        STATE_DATA: begin
          if (take && drop && tx_last) begin
            state          <= STATE_IDLE;
            tx_frame_event <= ~quiet;
          end else if (drop) begin
            state <= STATE_DISCARD;
          end else if (take && tx_last) begin
            state <= STATE_APPEND;
          end
        end

        STATE_APPEND: begin
          if (drop || append_done) begin
            state          <= STATE_IDLE;
            tx_frame_event <= ~quiet;
          end
        end

        STATE_DISCARD: begin
          if (take && tx_last) begin
            state          <= STATE_IDLE;
            tx_frame_event <= ~quiet;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // FCS
  // ==========================================================================

  // The CRC register shifts out the FCS a byte at a time while appending
  always_ff @(posedge clk) begin
    if (take && state == STATE_IDLE) crc <= '1;
    else if (push_data) crc <= crc_update(crc, hold[0]);
    else if (append_write) crc <= crc >> 8;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      append_index <= '0;
      stomp        <= 1'b0;
    end else if (take && forwarding && tx_last) begin
      append_index <= '0;
      stomp        <= tx_bad | length_bad;
    end else if (append_write) begin
      append_index <= append_index + 1'b1;
    end
  end

  // ==========================================================================
  // FIFO write
  // ==========================================================================

  assign fifo_write = push_data | append_write;

  always_comb begin
    if (append_write) fifo_data = {append_index == 2'd3, crc[7:0] ^ {8{~stomp}}};
    else fifo_data = {1'b0, hold[0]};
  end

  assign idle = state == STATE_IDLE;
  assign busy = (state != STATE_IDLE) | tx_frame_event;

endmodule
