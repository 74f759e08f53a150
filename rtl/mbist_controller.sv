// ============================================================================
// mbist_controller.sv
// BIST entry and exit, March C- over all SRAMs
// ============================================================================

module mbist_controller
  import chachani_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             clock_request,

  input  logic             bist_start,
  output logic             frame_stop,
  input  logic [PORTS-1:0] frame_idle,
  output logic             bist_hold,
  input  logic             init_done,

  output logic             bist_mode,
  output logic             bist_enable,
  output logic             bist_write,
  output logic             bist_read,
  output logic [8:0]       bist_address,
  output logic [63:0]      bist_data,
  output logic             bist_compare,
  output logic [63:0]      bist_expect,
  output logic             bist_clear,
  input  logic [10:0]      bist_fail,

  output logic             bist_running,
  output logic             bist_done,
  output logic [10:0]      bist_result
);

  localparam int DRAIN_BITS = 14;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_HOLD,
    BIST_CLEAR,
    BIST_MARCH,
    BIST_FLUSH,
    BIST_EXIT,
    BIST_INIT
  } bist_state_t;

  bist_state_t bist_state;

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements: up w(D); up r(D) w(~D); up r(~D) w(D); down r(D) w(~D);
  // down r(~D) w(D); r(D). D is 0 in the first pass and 1 in the second.
  logic       background;
  logic [2:0] element;
  logic [8:0] address;
  logic       phase_write;

  logic       element_down;
  logic       element_inverted;
  logic       op_read;
  logic       op_write;
  logic       op_value;
  logic       address_last;
  logic       element_last;
  logic       march_last;
  logic [2:0] element_next;
  logic       next_down;

  assign element_down     = (element == 3'd3) | (element == 3'd4);
  assign element_inverted = (element == 3'd2) | (element == 3'd4);

  // One read then one write per address, except in the first and last element
  assign op_write = (element == 3'd0) | ((element != 3'd5) & phase_write);
  assign op_read  = ~op_write;
  assign op_value = (element == 3'd0) ? background : (background ^ element_inverted ^ op_write);

  assign address_last = element_down ? (address == 9'd0) : (address == 9'd511);
  assign element_last = address_last & (op_write | (element == 3'd5));
  assign march_last   = element_last & (element == 3'd5) & background;
  assign element_next = (element == 3'd5) ? 3'd0 : element + 3'd1;
  assign next_down    = (element_next == 3'd3) | (element_next == 3'd4);

  always_ff @(posedge clk) begin
    if (bist_state == BIST_HOLD) begin
      background  <= 1'b0;
      element     <= 3'd0;
      address     <= 9'd0;
      phase_write <= 1'b0;
    end else if (bist_state == BIST_MARCH) begin
      if (element_last) begin
        background  <= background ^ (element == 3'd5);
        element     <= element_next;
        address     <= next_down ? 9'd511 : 9'd0;
        phase_write <= 1'b0;
      end else if (op_read & (element != 3'd5)) begin
        phase_write <= 1'b1;
      end else begin
        address     <= element_down ? address - 9'd1 : address + 9'd1;
        phase_write <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // SRAM BIST port
  // ==========================================================================

  logic march_issue;
  logic write_value;
  logic expect_value;
  logic expect_delay;
  logic expect_bit;
  logic read_delay;

  assign march_issue = (bist_state == BIST_MARCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable  <= 1'b0;
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      read_delay   <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_enable  <= march_issue;
      bist_write   <= march_issue & op_write;
      bist_read    <= march_issue & op_read;
      read_delay   <= bist_read;
      bist_compare <= read_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (march_issue) begin
      bist_address <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (march_issue & op_write) begin
      write_value <= op_value;
    end
  end

  // Expected data follows the read by the same two cycles as the capture
  always_ff @(posedge clk) begin
    if (march_issue & op_read) begin
      expect_value <= op_value;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_read) begin
      expect_delay <= expect_value;
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay) begin
      expect_bit <= expect_delay;
    end
  end

  // Solid backgrounds, so one flop drives every data and expect bit
  assign bist_data   = {64{write_value}};
  assign bist_expect = {64{expect_bit}};

  // ==========================================================================
  // Entry and exit
  // ==========================================================================

  logic [DRAIN_BITS-1:0] drain_count;
  logic                  drain_done;

  assign drain_done = (&frame_idle) | (&drain_count);

  always_ff @(posedge clk) begin
    if (bist_state == BIST_IDLE) begin
      drain_count <= '0;
    end else if (bist_state == BIST_DRAIN) begin
      drain_count <= drain_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state   <= BIST_IDLE;
      frame_stop   <= 1'b0;
      bist_running <= 1'b0;
      bist_hold    <= 1'b0;
      bist_mode    <= 1'b0;
      bist_clear   <= 1'b0;
      bist_done    <= 1'b0;
      bist_result  <= '0;
    end else begin
      bist_clear <= 1'b0;
      bist_done  <= 1'b0;
      case (bist_state)
        BIST_IDLE: begin
          if (bist_start) begin
            frame_stop   <= 1'b1;
            bist_running <= 1'b1;
            bist_state   <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          if (drain_done) begin
            bist_hold  <= 1'b1;
            bist_state <= BIST_HOLD;
          end
        end
        // Every A_MEN is low from the first cycle of the hold
        BIST_HOLD: begin
          bist_mode  <= 1'b1;
          bist_clear <= 1'b1;
          bist_state <= BIST_CLEAR;
        end
        BIST_CLEAR: begin
          bist_state <= BIST_MARCH;
        end
        BIST_MARCH: begin
          if (march_last) begin
            bist_state <= BIST_FLUSH;
          end
        end
        // The last compare is in the cycle after the last read leaves the
        // delay stage, and the units need bist_mode for that edge
        BIST_FLUSH: begin
          if (!read_delay) begin
            bist_mode  <= 1'b0;
            bist_state <= BIST_EXIT;
          end
        end
        BIST_EXIT: begin
          bist_hold  <= 1'b0;
          bist_state <= BIST_INIT;
        end
        default: begin
          if (init_done) begin
            frame_stop   <= 1'b0;
            bist_running <= 1'b0;
            bist_done    <= 1'b1;
            bist_result  <= bist_fail;
            bist_state   <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  assign clock_request = bist_start | bist_running | bist_done;

endmodule
