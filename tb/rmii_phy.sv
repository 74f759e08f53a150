// ============================================================================
// rmii_phy.sv
// RMII partner of one switch port
// ============================================================================

`timescale 1ns/1ps

module rmii_phy (
  input  logic       clk_rmii,
  input  int         port_index,
  output logic [1:0] rxd,
  output logic       crs_dv,
  output logic       rx_er,
  input  logic [1:0] txd,
  input  logic       tx_en
);

  import frame_pkg::*;
  import scoreboard_pkg::*;

  localparam realtime HALF_PERIOD    = 10.0;
  localparam int      MIN_GAP_CYCLES = 48;
  localparam realtime OUTPUT_MAX     = 8.0;

  // ==========================================================================
  // Frames into the switch
  // ==========================================================================

  // Pins change on the falling edge, so the switch samples each dibit on the next rising edge
  int idle_cycles = 1000;

  task automatic drive_dibit(logic [1:0] value, logic error_flag);
    rxd    = value;
    crs_dv = 1'b1;
    rx_er  = error_flag;
    @(negedge clk_rmii);
  endtask

  task automatic drive_frame(frame item);
    item.send_start = $realtime + HALF_PERIOD;
    for (int dibit = 0; dibit < 31; dibit++) drive_dibit(2'b01, 1'b0);
    drive_dibit(2'b11, 1'b0);
    for (int index = 0; index < item.data.size(); index++) begin
      for (int dibit = 0; dibit < 4; dibit++) begin
        if (index == item.comid_last_byte() && dibit == 3) item.comid_time = $realtime + HALF_PERIOD;
        rxd    = 2'(item.data[index] >> (2 * dibit));
        crs_dv = 1'b1;
        rx_er  = (index == item.rx_er_byte);
        @(negedge clk_rmii);
      end
      item.progress = index + 1;
    end
    rxd    = 2'b00;
    crs_dv = 1'b0;
    rx_er  = 1'b0;
    item.send_end = $realtime;
    item.sent = 1'b1;
  endtask

  initial begin
    rxd    = 2'b00;
    crs_dv = 1'b0;
    rx_er  = 1'b0;
    forever begin
      @(negedge clk_rmii);
      if (send_queue[port_index].size() != 0 && send_queue[port_index][0].hold_cycles > 0) begin
        send_queue[port_index][0].hold_cycles--;
        idle_cycles++;
      end else if (send_queue[port_index].size() != 0
                   && idle_cycles >= send_queue[port_index][0].gap_cycles) begin
        automatic frame item = send_queue[port_index].pop_front();
        drive_frame(item);
        idle_cycles = 1;
      end else begin
        idle_cycles++;
      end
    end
  end

  // ==========================================================================
  // Output timing
  // ==========================================================================

  // A change in the same time step as the edge can be seen before or after the
  // edge's own update, so both 0 and a whole period count as on the edge
  realtime last_rise = 0.0;

  always @(posedge clk_rmii) last_rise = $realtime;

  always @(txd or tx_en) begin
    realtime since;
    since = $realtime - last_rise;
    if (output_timing_on && since > OUTPUT_MAX && since < 2.0 * HALF_PERIOD - 0.001) begin
      board.error($sformatf("port %0d output changed %0.3f ns after the clk_rmii edge", port_index,
                            since));
    end
  end

  // ==========================================================================
  // Frames out of the switch
  // ==========================================================================

  // Sampling on the falling edge sees what the next rising edge will see
  logic [1:0]   dibits [$];
  int           low_cycles = 1000;
  realtime      start_time;

  task automatic finish_frame();
    byte unsigned data[$];
    int           count = dibits.size() / 4;
    bit           preamble_ok = count >= 8;

    for (int index = 0; index < count; index++) begin
      data.push_back({dibits[4*index+3], dibits[4*index+2], dibits[4*index+1], dibits[4*index]});
    end
    for (int index = 0; index < 7 && index < count; index++) begin
      if (data[index] != 8'h55) preamble_ok = 1'b0;
    end
    if (count >= 8 && data[7] != 8'hD5) preamble_ok = 1'b0;

    if (!preamble_ok || dibits.size() % 4 != 0) begin
      if (!board.allow_truncated) begin
        board.error($sformatf("port %0d sent %0d dibits with a bad preamble, SFD or length",
                              port_index, dibits.size()));
      end
      board.truncated_seen++;
    end else begin
      repeat (8) void'(data.pop_front());
      board.receive(port_index, data, start_time, $realtime + HALF_PERIOD);
    end
    dibits.delete();
  endtask

  initial begin
    forever begin
      @(negedge clk_rmii);
      if (tx_en) begin
        if (dibits.size() == 0) begin
          start_time = $realtime + HALF_PERIOD;
          tx_starts[port_index].push_back(start_time);
          tx_busy[port_index] = 1'b1;
          if (low_cycles < MIN_GAP_CYCLES && !board.allow_truncated) begin
            board.error($sformatf("port %0d left a gap of %0d cycles", port_index, low_cycles));
          end
        end
        dibits.push_back(txd);
        low_cycles = 0;
      end else begin
        if (dibits.size() != 0) begin
          finish_frame();
          tx_count[port_index]++;
          tx_busy[port_index] = 1'b0;
        end
        low_cycles++;
      end
    end
  end

endmodule
