// ============================================================================
// four_state_tb.sv
// Unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_PERIOD     = 8.6957;
  localparam realtime RMII_PERIOD     = 20.0;
  localparam realtime SPI_HALF_PERIOD = 50.0;
  localparam realtime RESET_LOW       = 200.0;
  localparam int      INIT_CYCLES     = 1000;
  localparam int      TAIL_CYCLES     = 400;

  localparam logic [15:0] REG_ID     = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [31:0] CHIP_ID    = 32'h434E_5301;
  localparam logic [7:0]  SPI_DONE   = 8'h01;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic [15:0] rmii_rxd;
  logic [7:0]  rmii_crs_dv;
  logic [7:0]  rmii_rx_er;
  wire  [15:0] rmii_txd;
  wire  [7:0]  rmii_tx_en;
  logic        clk_core    = 1'b0;
  logic        clk_rmii    = 1'b0;
  logic        spi_sclk    = 1'b0;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq_n;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;

  chachani dut (
    .rmii_rxd    (rmii_rxd),
    .rmii_crs_dv (rmii_crs_dv),
    .rmii_rx_er  (rmii_rx_er),
    .rmii_txd    (rmii_txd),
    .rmii_tx_en  (rmii_tx_en),
    .clk_core    (clk_core),
    .clk_rmii    (clk_rmii),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq_n       (irq_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // The RMII clock starts off the core edge so the two never share a time step
  initial begin
    #(3.1);
    forever #(RMII_PERIOD / 2.0) clk_rmii = ~clk_rmii;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit     checking     = 1'b0;
  int     unknown_seen = 0;
  int     samples      = 0;
  int     errors       = 0;
  longint core_cycles  = 0;

  task automatic sample_outputs(string clock_name);
    samples++;
    // Icarus reported these concatenated outputs unknown when every bit was known, so each
    // output is tested alone
    if ($isunknown(rmii_tx_en) || $isunknown(rmii_txd) || $isunknown(spi_miso)
        || $isunknown(irq_n)) begin
      unknown_seen++;
      if (unknown_seen <= 10) begin
        $display("UNKNOWN at %0.1f ns (%s): rmii_tx_en %b rmii_txd %b spi_miso %b irq_n %b",
                 $realtime, clock_name, rmii_tx_en, rmii_txd, spi_miso, irq_n);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) sample_outputs("clk_core");
  end

  always @(negedge clk_rmii) begin
    if (checking) sample_outputs("clk_rmii");
  end

  always @(posedge clk_core) core_cycles++;

  // ==========================================================================
  // Register read over SPI
  // ==========================================================================

  // MISO for clock n is launched after rising edge n-1, so it is sampled just before edge n
  task automatic read_register(input logic [15:0] address, output logic [31:0] data,
                               output logic [7:0] status);
    logic [71:0] out_bits = {8'h03, address, 48'h0};
    logic [71:0] in_bits  = '0;
    spi_cs_n = 1'b0;
    for (int clock = 0; clock < 72; clock++) begin
      spi_mosi = out_bits[71-clock];
      #(SPI_HALF_PERIOD);
      in_bits[71-clock] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_HALF_PERIOD);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_PERIOD);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4.0 * SPI_HALF_PERIOD);
    status = in_bits[39:32];
    data   = in_bits[31:0];
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] mask, logic [31:0] expected,
                                 string name);
    logic [31:0] data;
    logic [7:0]  status;
    read_register(address, data, status);
    $display("read %s: status %02h data %08h", name, status, data);
    if (status !== SPI_DONE || (data & mask) !== expected) begin
      $display("ERROR: %s read %08h status %02h, expected %08h under mask %08h", name, data,
               status, expected, mask);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    realtime release_time;

    // Every input leaves X at power-up. spi_cs_n must fall from X with rst_n, because the SPI
    // frame reset (rst_n and spi_cs_n high) is already low at time 0 and its edge is lost there.
    #(1.0);
    rmii_rxd    = '0;
    rmii_crs_dv = '0;
    rmii_rx_er  = '0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    rst_n       = 1'b0;
    #(RESET_LOW);
    rst_n = 1'b1;
    release_time = $realtime;
    checking = 1'b1;

    // Through the reset release and init
    repeat (INIT_CYCLES) @(posedge clk_core);
    $display("init window: %0d samples, %0d unknown", samples, unknown_seen);

    // After init, with the SPI port driving MISO
    expect_register(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS");
    expect_register(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID");
    repeat (TAIL_CYCLES) @(posedge clk_core);

    $display("FIGURE four_state_samples %0d", samples);
    $display("FIGURE four_state_unknown %0d", unknown_seen);
    $display("checked from %0.1f ns to %0.1f ns, %0d core cycles", release_time, $realtime,
             core_cycles);
    if (unknown_seen != 0 || errors != 0) begin
      $display("FOUR_STATE FAIL: %0d unknown samples, %0d errors", unknown_seen, errors);
    end else begin
      $display("FOUR_STATE PASS");
    end
    $finish;
  end

  initial begin
    #(200000.0);
    $display("FOUR_STATE FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
