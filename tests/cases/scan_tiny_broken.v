// ============================================================================
// scan_tiny_broken.v
// Eight-chain scan netlist with chain 3 shortened
// ============================================================================

module chachani (rmii_rxd, rmii_crs_dv, rmii_rx_er, rmii_txd, rmii_tx_en, clk_core, clk_rmii,
                 spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq_n, rst_n, test_mode, scan_en);

  input [15:0] rmii_rxd;
  input [7:0] rmii_crs_dv;
  input [7:0] rmii_rx_er;
  output [15:0] rmii_txd;
  output [7:0] rmii_tx_en;
  input clk_core;
  input clk_rmii;
  input spi_sclk;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  output irq_n;
  input rst_n;
  input test_mode;
  input scan_en;

  wire core_clk_core;
  wire core_clk_rmii;
  wire core_test_mode;
  wire core_scan_en;
  wire core_rst_n;
  wire rmii_clk;
  wire gated_clk;
  wire [7:0] scan_in;
  wire [7:0] scan_out;
  wire [7:0] txd_core;

  // Pads
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_clk_rmii (.pad(clk_rmii), .p2c(core_clk_rmii));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn \u_pad_rxd[0] (.pad(rmii_rxd[0]), .p2c(scan_in[0]));
  sg13g2_IOPadIn \u_pad_rxd[2] (.pad(rmii_rxd[2]), .p2c(scan_in[1]));
  sg13g2_IOPadIn \u_pad_rxd[4] (.pad(rmii_rxd[4]), .p2c(scan_in[2]));
  sg13g2_IOPadIn \u_pad_rxd[6] (.pad(rmii_rxd[6]), .p2c(scan_in[3]));
  sg13g2_IOPadIn \u_pad_rxd[8] (.pad(rmii_rxd[8]), .p2c(scan_in[4]));
  sg13g2_IOPadIn \u_pad_rxd[10] (.pad(rmii_rxd[10]), .p2c(scan_in[5]));
  sg13g2_IOPadIn \u_pad_rxd[12] (.pad(rmii_rxd[12]), .p2c(scan_in[6]));
  sg13g2_IOPadIn \u_pad_rxd[14] (.pad(rmii_rxd[14]), .p2c(scan_in[7]));
  sg13g2_IOPadOut16mA \u_pad_txd[0] (.pad(rmii_txd[0]), .c2p(txd_core[0]));
  sg13g2_IOPadOut16mA \u_pad_txd[2] (.pad(rmii_txd[2]), .c2p(txd_core[1]));
  sg13g2_IOPadOut16mA \u_pad_txd[4] (.pad(rmii_txd[4]), .c2p(txd_core[2]));
  sg13g2_IOPadOut16mA \u_pad_txd[6] (.pad(rmii_txd[6]), .c2p(txd_core[3]));
  sg13g2_IOPadOut16mA \u_pad_txd[8] (.pad(rmii_txd[8]), .c2p(txd_core[4]));
  sg13g2_IOPadOut16mA \u_pad_txd[10] (.pad(rmii_txd[10]), .c2p(txd_core[5]));
  sg13g2_IOPadOut16mA \u_pad_txd[12] (.pad(rmii_txd[12]), .c2p(txd_core[6]));
  sg13g2_IOPadOut16mA \u_pad_txd[14] (.pad(rmii_txd[14]), .c2p(txd_core[7]));

  // Clocks in test mode
  sg13g2_mux2_2 u_rmii_clock_mux (.A0(core_clk_rmii), .A1(core_clk_core), .S(core_test_mode), .X(rmii_clk));
  sg13g2_slgcp_1 u_gate (.CLK(core_clk_core), .GATE(1'b0), .SCE(core_scan_en), .GCLK(gated_clk));

  // Chains
  wire \chain0_q[0] ;
  sg13g2_sdfrbpq_1 \u_chain0.flop_reg[0]  (.CLK(core_clk_core), .D(1'b0), .SCD(scan_in[0]), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain0_q[0] ));
  wire \chain0_q[1] ;
  sg13g2_sdfrbpq_1 \u_chain0.flop_reg[1]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain0_q[0] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain0_q[1] ));
  wire \chain0_q[2] ;
  sg13g2_sdfrbpq_1 \u_chain0.flop_reg[2]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain0_q[1] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain0_q[2] ));
  assign scan_out[0] = \chain0_q[2] ;
  wire \chain1_q[0] ;
  sg13g2_sdfrbpq_1 \u_chain1.flop_reg[0]  (.CLK(rmii_clk), .D(1'b0), .SCD(scan_in[1]), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain1_q[0] ));
  wire \chain1_q[1] ;
  sg13g2_sdfrbpq_1 \u_chain1.flop_reg[1]  (.CLK(rmii_clk), .D(1'b0), .SCD(\chain1_q[0] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain1_q[1] ));
  wire \chain1_q[2] ;
  sg13g2_sdfrbpq_1 \u_chain1.flop_reg[2]  (.CLK(rmii_clk), .D(1'b0), .SCD(\chain1_q[1] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain1_q[2] ));
  wire \chain1_q[3] ;
  sg13g2_sdfrbpq_1 \u_chain1.flop_reg[3]  (.CLK(rmii_clk), .D(1'b0), .SCD(\chain1_q[2] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain1_q[3] ));
  assign scan_out[1] = \chain1_q[3] ;
  wire \chain2_q[0] ;
  sg13g2_sdfrbpq_1 \u_chain2.flop_reg[0]  (.CLK(gated_clk), .D(1'b0), .SCD(scan_in[2]), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain2_q[0] ));
  wire \chain2_q[1] ;
  sg13g2_sdfrbpq_1 \u_chain2.flop_reg[1]  (.CLK(gated_clk), .D(1'b0), .SCD(\chain2_q[0] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain2_q[1] ));
  wire \chain2_q[2] ;
  sg13g2_sdfrbpq_1 \u_chain2.flop_reg[2]  (.CLK(gated_clk), .D(1'b0), .SCD(\chain2_q[1] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain2_q[2] ));
  wire \chain2_q[3] ;
  sg13g2_sdfrbpq_1 \u_chain2.flop_reg[3]  (.CLK(gated_clk), .D(1'b0), .SCD(\chain2_q[2] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain2_q[3] ));
  wire \chain2_q[4] ;
  sg13g2_sdfrbpq_1 \u_chain2.flop_reg[4]  (.CLK(gated_clk), .D(1'b0), .SCD(\chain2_q[3] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain2_q[4] ));
  assign scan_out[2] = \chain2_q[4] ;
  wire \chain3_q[0] ;
  sg13g2_sdfrbpq_1 \u_chain3.flop_reg[0]  (.CLK(core_clk_core), .D(1'b0), .SCD(scan_in[3]), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain3_q[0] ));
  wire \chain3_q[1] ;
  sg13g2_sdfrbpq_1 \u_chain3.flop_reg[1]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain3_q[0] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain3_q[1] ));
  wire \chain3_q[2] ;
  sg13g2_sdfrbpq_1 \u_chain3.flop_reg[2]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain3_q[0] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain3_q[2] ));
  wire \chain3_q[3] ;
  sg13g2_sdfrbpq_1 \u_chain3.flop_reg[3]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain3_q[2] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain3_q[3] ));
  wire \chain3_q[4] ;
  sg13g2_sdfrbpq_1 \u_chain3.flop_reg[4]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain3_q[3] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain3_q[4] ));
  wire \chain3_q[5] ;
  sg13g2_sdfrbpq_1 \u_chain3.flop_reg[5]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain3_q[4] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain3_q[5] ));
  assign scan_out[3] = \chain3_q[5] ;
  wire \chain4_q[0] ;
  sg13g2_sdfrbpq_1 \u_chain4.flop_reg[0]  (.CLK(core_clk_core), .D(1'b0), .SCD(scan_in[4]), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain4_q[0] ));
  wire \chain4_q[1] ;
  sg13g2_sdfrbpq_1 \u_chain4.flop_reg[1]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain4_q[0] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain4_q[1] ));
  wire \chain4_q[2] ;
  sg13g2_sdfrbpq_1 \u_chain4.flop_reg[2]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain4_q[1] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain4_q[2] ));
  assign scan_out[4] = \chain4_q[2] ;
  wire \chain5_q[0] ;
  sg13g2_sdfrbpq_1 \u_chain5.flop_reg[0]  (.CLK(core_clk_core), .D(1'b0), .SCD(scan_in[5]), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain5_q[0] ));
  wire \chain5_q[1] ;
  sg13g2_sdfrbpq_1 \u_chain5.flop_reg[1]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain5_q[0] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain5_q[1] ));
  wire \chain5_q[2] ;
  sg13g2_sdfrbpq_1 \u_chain5.flop_reg[2]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain5_q[1] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain5_q[2] ));
  wire \chain5_q[3] ;
  sg13g2_sdfrbpq_1 \u_chain5.flop_reg[3]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain5_q[2] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain5_q[3] ));
  assign scan_out[5] = \chain5_q[3] ;
  wire \chain6_q[0] ;
  sg13g2_sdfrbpq_1 \u_chain6.flop_reg[0]  (.CLK(core_clk_core), .D(1'b0), .SCD(scan_in[6]), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain6_q[0] ));
  wire \chain6_q[1] ;
  sg13g2_sdfrbpq_1 \u_chain6.flop_reg[1]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain6_q[0] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain6_q[1] ));
  wire \chain6_q[2] ;
  sg13g2_sdfrbpq_1 \u_chain6.flop_reg[2]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain6_q[1] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain6_q[2] ));
  wire \chain6_q[3] ;
  sg13g2_sdfrbpq_1 \u_chain6.flop_reg[3]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain6_q[2] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain6_q[3] ));
  wire \chain6_q[4] ;
  sg13g2_sdfrbpq_1 \u_chain6.flop_reg[4]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain6_q[3] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain6_q[4] ));
  assign scan_out[6] = \chain6_q[4] ;
  wire \chain7_q[0] ;
  sg13g2_sdfrbpq_1 \u_chain7.flop_reg[0]  (.CLK(core_clk_core), .D(1'b0), .SCD(scan_in[7]), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain7_q[0] ));
  wire \chain7_q[1] ;
  sg13g2_sdfrbpq_1 \u_chain7.flop_reg[1]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain7_q[0] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain7_q[1] ));
  wire \chain7_q[2] ;
  sg13g2_sdfrbpq_1 \u_chain7.flop_reg[2]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain7_q[1] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain7_q[2] ));
  wire \chain7_q[3] ;
  sg13g2_sdfrbpq_1 \u_chain7.flop_reg[3]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain7_q[2] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain7_q[3] ));
  wire \chain7_q[4] ;
  sg13g2_sdfrbpq_1 \u_chain7.flop_reg[4]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain7_q[3] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain7_q[4] ));
  wire \chain7_q[5] ;
  sg13g2_sdfrbpq_1 \u_chain7.flop_reg[5]  (.CLK(core_clk_core), .D(1'b0), .SCD(\chain7_q[4] ), .SCE(core_scan_en),
    .RESET_B(core_rst_n), .Q(\chain7_q[5] ));
  assign scan_out[7] = \chain7_q[5] ;

  // Scan outputs on the even transmit pins
  sg13g2_mux2_1 \u_scan_mux[0] (.A0(1'b0), .A1(scan_out[0]), .S(core_test_mode), .X(txd_core[0]));
  sg13g2_mux2_1 \u_scan_mux[1] (.A0(1'b0), .A1(scan_out[1]), .S(core_test_mode), .X(txd_core[1]));
  sg13g2_mux2_1 \u_scan_mux[2] (.A0(1'b0), .A1(scan_out[2]), .S(core_test_mode), .X(txd_core[2]));
  sg13g2_mux2_1 \u_scan_mux[3] (.A0(1'b0), .A1(scan_out[3]), .S(core_test_mode), .X(txd_core[3]));
  sg13g2_mux2_1 \u_scan_mux[4] (.A0(1'b0), .A1(scan_out[4]), .S(core_test_mode), .X(txd_core[4]));
  sg13g2_mux2_1 \u_scan_mux[5] (.A0(1'b0), .A1(scan_out[5]), .S(core_test_mode), .X(txd_core[5]));
  sg13g2_mux2_1 \u_scan_mux[6] (.A0(1'b0), .A1(scan_out[6]), .S(core_test_mode), .X(txd_core[6]));
  sg13g2_mux2_1 \u_scan_mux[7] (.A0(1'b0), .A1(scan_out[7]), .S(core_test_mode), .X(txd_core[7]));

  // Unused outputs
  assign rmii_txd[1] = 1'b0;
  assign rmii_txd[3] = 1'b0;
  assign rmii_txd[5] = 1'b0;
  assign rmii_txd[7] = 1'b0;
  assign rmii_txd[9] = 1'b0;
  assign rmii_txd[11] = 1'b0;
  assign rmii_txd[13] = 1'b0;
  assign rmii_txd[15] = 1'b0;
  assign rmii_tx_en = 8'h00;
  assign spi_miso = 1'b0;
  assign irq_n = 1'b1;

endmodule
