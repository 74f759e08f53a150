// ============================================================================
// spi_slave.sv
// SPI mode 0 register port and request handshake
// ============================================================================

module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_req_toggle,
  output logic        spi_write,
  output logic [15:0] spi_addr,
  output logic [31:0] spi_wdata,
  input  logic        spi_ack_toggle,
  input  logic [31:0] spi_rdata,
  input  logic        spi_refused
);

  // ==========================================================================
  // Frame constants
  // ==========================================================================

  localparam logic [7:0] COMMAND_WRITE  = 8'h02;
  localparam logic [7:0] COMMAND_READ   = 8'h03;
  localparam logic [7:0] COMMAND_STATUS = 8'h05;

  localparam logic [7:0] STATUS_NONE    = 8'h00;
  localparam logic [7:0] STATUS_DONE    = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h02;
  localparam logic [7:0] STATUS_PENDING = 8'h04;

  localparam logic [6:0] CLOCK_COMMAND      = 7'd7;
  localparam logic [6:0] CLOCK_READ_ADDRESS = 7'd23;
  localparam logic [6:0] CLOCK_READ_STATUS  = 7'd31;
  localparam logic [6:0] CLOCK_READ_LAST    = 7'd70;
  localparam logic [6:0] CLOCK_STATUS_LAST  = 7'd14;
  localparam logic [6:0] CLOCK_WRITE_DATA   = 7'd55;
  localparam logic [6:0] CLOCK_LIMIT        = 7'd127;

  // ==========================================================================
  // Acknowledge
  // ==========================================================================

  logic ack_sync;
  logic pending;

  sync_cell u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_ack_toggle),
    .q     (ack_sync)
  );

  assign pending = ack_sync ^ spi_req_toggle;

  // ==========================================================================
  // Frame decode
  // ==========================================================================

  // The frame logic restarts whenever chip select is high. In test mode it
  // takes the pin reset alone, so that scan shifts through it.
  logic        frame_rst_n;
  logic [6:0]  clock_count;
  logic [47:0] shift;
  logic [7:0]  command;
  logic        frame_write;
  logic        frame_read;
  logic        frame_status;
  logic        read_issued;

  assign frame_rst_n = rst_n & (test_mode | ~spi_cs_n);
  assign command     = {shift[6:0], spi_mosi};

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      clock_count <= '0;
    end else if (clock_count != CLOCK_LIMIT) begin
      clock_count <= clock_count + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_write  <= 1'b0;
      frame_read   <= 1'b0;
      frame_status <= 1'b0;
    end else if (clock_count == CLOCK_COMMAND) begin
      frame_write  <= (command == COMMAND_WRITE);
      frame_read   <= (command == COMMAND_READ);
      frame_status <= (command == COMMAND_STATUS);
    end
  end

  // ==========================================================================
  // Request
  // ==========================================================================

  logic issue_read;
  logic issue_write;

  assign issue_read  = frame_read & (clock_count == CLOCK_READ_ADDRESS) & ~pending;
  assign issue_write = frame_write & (clock_count == CLOCK_WRITE_DATA) & ~pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_req_toggle <= 1'b0;
    end else if (issue_read | issue_write) begin
      spi_req_toggle <= ~spi_req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      spi_write <= 1'b0;
      spi_addr  <= {shift[14:0], spi_mosi};
    end else if (issue_write) begin
      spi_write <= 1'b1;
      spi_addr  <= shift[46:31];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      spi_wdata <= {shift[30:0], spi_mosi};
    end
  end

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_issued <= 1'b0;
    end else if (issue_read) begin
      read_issued <= 1'b1;
    end
  end

  // ==========================================================================
  // Shift register and MISO
  // ==========================================================================

  logic        read_done;
  logic [7:0]  read_status;
  logic [7:0]  last_status;
  logic [31:0] read_data;
  logic        load_read;
  logic        load_status;
  logic        shift_out;

  assign read_done   = read_issued & ~pending;
  assign read_status = ~read_done  ? STATUS_NONE :
                       spi_refused ? STATUS_REFUSED :
                                     STATUS_DONE;
  assign last_status = pending     ? STATUS_PENDING :
                       spi_refused ? STATUS_REFUSED :
                                     STATUS_DONE;

  // Data only follows a completed, accepted read
  assign read_data = (read_done & ~spi_refused) ? spi_rdata : '0;

  assign load_read   = frame_read & (clock_count == CLOCK_READ_STATUS);
  assign load_status = (clock_count == CLOCK_COMMAND) & (command == COMMAND_STATUS);
  assign shift_out   = (frame_read & (clock_count > CLOCK_READ_STATUS) & (clock_count <= CLOCK_READ_LAST))
                     | (frame_status & (clock_count <= CLOCK_STATUS_LAST));

  always_ff @(posedge clk) begin
    if (load_read) begin
      shift <= {read_status[6:0], read_data, 9'd0};
    end else if (load_status) begin
      shift <= {last_status[6:0], 41'd0};
    end else begin
      shift <= {shift[46:0], spi_mosi};
    end
  end

  // MISO is launched on the rising edge and sampled by the host one clock
  // later, because the output pad alone takes about half a period.
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else if (load_read) begin
      spi_miso <= read_status[7];
    end else if (load_status) begin
      spi_miso <= last_status[7];
    end else begin
      spi_miso <= shift_out & shift[47];
    end
  end

endmodule
