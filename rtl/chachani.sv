// ============================================================================
// chachani.sv
// Chip top: pad ring around the switch core
// ============================================================================

module chachani (
  input wire  [15:0] rmii_rxd,
  input wire  [7:0]  rmii_crs_dv,
  input wire  [7:0]  rmii_rx_er,
  output wire  [15:0] rmii_txd,
  output wire  [7:0]  rmii_tx_en,
  input wire         clk_core,
  input wire         clk_rmii,
  input wire         spi_sclk,
  input wire         spi_cs_n,
  input wire         spi_mosi,
  output wire         spi_miso,
  output wire         irq_n,
  input wire         rst_n,
  input wire         test_mode,
  input wire         scan_en
);

  // Core side of the pads
  logic [15:0] core_rxd;
  logic [7:0]  core_crs_dv;
  logic [7:0]  core_rx_er;
  logic [15:0] core_txd;
  logic [7:0]  core_tx_en;
  logic        core_clk_core;
  logic        core_clk_rmii;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_irq_n;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;

  // RMII pads
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_rxd
    sg13g2_IOPadIn u_pad (.pad(rmii_rxd[bit_index]), .p2c(core_rxd[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_txd
    sg13g2_IOPadOut16mA u_pad (.pad(rmii_txd[bit_index]), .c2p(core_txd[bit_index]));
  end

  for (genvar port = 0; port < 8; port++) begin : gen_port_pads
    sg13g2_IOPadIn      u_crs_dv (.pad(rmii_crs_dv[port]), .p2c(core_crs_dv[port]));
    sg13g2_IOPadIn      u_rx_er  (.pad(rmii_rx_er[port]),  .p2c(core_rx_er[port]));
    sg13g2_IOPadOut16mA u_tx_en  (.pad(rmii_tx_en[port]),  .c2p(core_tx_en[port]));
  end

  // Clock, host and test pads
  sg13g2_IOPadIn      u_pad_clk_core  (.pad(clk_core),  .p2c(core_clk_core));
  sg13g2_IOPadIn      u_pad_clk_rmii  (.pad(clk_rmii),  .p2c(core_clk_rmii));
  sg13g2_IOPadIn      u_pad_spi_sclk  (.pad(spi_sclk),  .p2c(core_spi_sclk));
  sg13g2_IOPadIn      u_pad_spi_cs_n  (.pad(spi_cs_n),  .p2c(core_spi_cs_n));
  sg13g2_IOPadIn      u_pad_spi_mosi  (.pad(spi_mosi),  .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_spi_miso  (.pad(spi_miso),  .c2p(core_spi_miso));
  sg13g2_IOPadOut16mA u_pad_irq_n     (.pad(irq_n),     .c2p(core_irq_n));
  sg13g2_IOPadIn      u_pad_rst_n     (.pad(rst_n),     .p2c(core_rst_n));
  sg13g2_IOPadIn      u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn      u_pad_scan_en   (.pad(scan_en),   .p2c(core_scan_en));

  // Supply pads
  for (genvar index = 0; index < 6; index++) begin : gen_core_supply
    (* keep *) sg13g2_IOPadVdd u_vdd ();
    (* keep *) sg13g2_IOPadVss u_vss ();
  end

  for (genvar index = 0; index < 4; index++) begin : gen_io_supply
    (* keep *) sg13g2_IOPadIOVdd u_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_iovss ();
  end

  chachani_core u_core (
    .rmii_rxd    (core_rxd),
    .rmii_crs_dv (core_crs_dv),
    .rmii_rx_er  (core_rx_er),
    .rmii_txd    (core_txd),
    .rmii_tx_en  (core_tx_en),
    .clk_core    (core_clk_core),
    .clk_rmii    (core_clk_rmii),
    .spi_sclk    (core_spi_sclk),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .irq_n       (core_irq_n),
    .rst_n       (core_rst_n),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en)
  );

endmodule
