// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain at the pins
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS       = 8;
  localparam int      EXTRA_BITS   = 64;
  localparam int      MIN_COMPARED = 32;
  localparam realtime SHIFT_PERIOD = 50.0;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic [15:0] rmii_rxd    = '0;
  logic [7:0]  rmii_crs_dv = '0;
  logic [7:0]  rmii_rx_er  = '0;
  wire  [15:0] rmii_txd;
  wire  [7:0]  rmii_tx_en;
  logic        clk_core    = 1'b0;
  logic        clk_rmii    = 1'b0;
  logic        spi_sclk    = 1'b0;
  // spi_cs_n high resets the SPI frame flops even in test mode, so it is held low
  logic        spi_cs_n    = 1'b0;
  logic        spi_mosi    = 1'b0;
  wire         spi_miso;
  wire         irq_n;
  logic        rst_n       = 1'b1;
  logic        test_mode   = 1'b1;
  logic        scan_en     = 1'b1;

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

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================

  int          lengths [CHAINS];
  int unsigned random_state [CHAINS];
  bit          shifted_in  [CHAINS][$];
  bit          shifted_out [CHAINS][$];
  int          total_bits;
  int          errors = 0;

  function automatic bit next_bit(int chain);
    random_state[chain] ^= random_state[chain] << 13;
    random_state[chain] ^= random_state[chain] >> 17;
    random_state[chain] ^= random_state[chain] << 5;
    return random_state[chain][16];
  endfunction

  // Smallest delay at which the output repeats the input over the whole tail
  function automatic int measured_length(int chain);
    for (int delay = 0; delay <= total_bits - MIN_COMPARED; delay++) begin
      bit same = 1'b1;
      for (int index = delay; index < total_bits && same; index++) begin
        if (shifted_out[chain][index] != shifted_in[chain][index - delay]) same = 1'b0;
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  // First bits of a stream, for the log
  function automatic string bit_string(bit bits[$]);
    string text = "";
    foreach (bits[index]) begin
      if (index < 128) text = {text, bits[index] ? "1" : "0"};
    end
    return text;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int seed    = 1;
    int longest = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
      random_state[chain] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain * 32'h1357_9BDF) ^ 1;
    end
    total_bits = longest + EXTRA_BITS;
    $display("shifting %0d bits into %0d chains, longest %0d", total_bits, CHAINS, longest);

    // Inputs change and outputs are read a quarter period after the falling edge
    for (int cycle = 0; cycle < total_bits; cycle++) begin
      #(SHIFT_PERIOD / 2.0);
      clk_core = 1'b0;
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = next_bit(chain);
        shifted_out[chain].push_back(rmii_txd[2*chain]);
        shifted_in[chain].push_back(value);
        rmii_rxd[2*chain] = value;
      end
      #(SHIFT_PERIOD / 4.0);
      clk_core = 1'b1;
    end
    #(SHIFT_PERIOD / 2.0);
    clk_core = 1'b0;

    // ========================================================================
    // Result
    // ========================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = measured_length(chain);
      $display("FIGURE scan_chain_length %0d %0d expected %0d", chain, measured, lengths[chain]);
      if (measured != lengths[chain]) begin
        $display("ERROR: chain %0d shifts through %0d flops, the chain file gives %0d", chain,
                 measured, lengths[chain]);
        errors++;
        $display("  in  %s", bit_string(shifted_in[chain]));
        $display("  out %s", bit_string(shifted_out[chain]));
      end
    end
    if (errors != 0) $display("SCAN FAIL: %0d chains wrong", errors);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
