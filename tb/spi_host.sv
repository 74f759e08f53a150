// ============================================================================
// spi_host.sv
// SPI mode 0 host for the register port
// ============================================================================

`timescale 1ns/1ps

module spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  import scoreboard_pkg::*;

  localparam realtime HALF_PERIOD = 50.0;
  localparam realtime FRAME_GAP   = 200.0;

  localparam logic [7:0] COMMAND_WRITE  = 8'h02;
  localparam logic [7:0] COMMAND_READ   = 8'h03;
  localparam logic [7:0] COMMAND_STATUS = 8'h05;

  localparam logic [7:0] STATUS_DONE    = 8'h01;

  localparam int REQUEST_CLOCK_WRITE = 55;
  localparam int REQUEST_CLOCK_READ  = 23;

  int      transfers    = 0;
  realtime request_time = 0.0;
  event    requested;

  // Abort lets go of the frame at once, as a host must when rst_n falls
  bit      abort   = 1'b0;
  bit      aborted = 1'b0;
  logic    sclk_drive;
  logic    cs_drive;

  assign sclk = sclk_drive & ~abort;
  assign cs_n = cs_drive | abort;

  always @(posedge abort) aborted = 1'b1;

  // Chip select rises once at power-up. Simulation resets a flop on the edge of
  // its reset, and the frame logic is reset by chip select high, so without
  // that edge it would keep the state that the simulator filled at random.
  initial begin
    sclk_drive = 1'b0;
    cs_drive   = 1'b0;
    mosi       = 1'b0;
    #(1.0);
    cs_drive   = 1'b1;
  end

  // ==========================================================================
  // One framed transfer
  // ==========================================================================

  // Clock n of the frame is bit 71-n. MISO for clock n was launched after rising edge n-1,
  // so it is sampled just before rising edge n.
  task automatic transfer(input int clocks, input logic [71:0] out_bits,
                          output logic [71:0] in_bits, input int request_clock = -1);
    in_bits  = '0;
    aborted  = abort;
    cs_drive = 1'b0;
    for (int clock = 0; clock < clocks; clock++) begin
      mosi = out_bits[71-clock];
      #(HALF_PERIOD);
      in_bits[71-clock] = miso;
      sclk_drive = 1'b1;
      if (clock == request_clock) begin
        request_time = $realtime;
        -> requested;
      end
      #(HALF_PERIOD);
      sclk_drive = 1'b0;
    end
    #(HALF_PERIOD);
    cs_drive = 1'b1;
    mosi = 1'b0;
    transfers++;
    #(FRAME_GAP);
  endtask

  // ==========================================================================
  // Register frames
  // ==========================================================================

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [71:0] in_bits;
    transfer(56, {COMMAND_WRITE, address, data, 16'h0}, in_bits, REQUEST_CLOCK_WRITE);
    if (!aborted && in_bits != '0) begin
      board.error($sformatf("MISO not low during write of %04h: %014h", address, in_bits[71:16]));
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [7:0] status);
    logic [71:0] in_bits;
    transfer(72, {COMMAND_READ, address, 48'h0}, in_bits, REQUEST_CLOCK_READ);
    if (!aborted && in_bits[71:40] != '0) begin
      board.error($sformatf("MISO not low before the status of read %04h: %08h", address,
                            in_bits[71:40]));
    end
    status = in_bits[39:32];
    data   = in_bits[31:0];
  endtask

  task automatic status(output logic [7:0] value);
    logic [71:0] in_bits;
    transfer(16, {COMMAND_STATUS, 64'h0}, in_bits);
    if (!aborted && in_bits[71:64] != '0) begin
      board.error($sformatf("MISO not low before the status byte: %02h", in_bits[71:64]));
    end
    value = in_bits[63:56];
  endtask

endmodule
