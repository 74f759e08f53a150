// ============================================================================
// sram_monitor.sv
// Counts SRAM enables without an access
// ============================================================================

`timescale 1ns/1ps

module sram_monitor (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read,
  input logic bist_clk,
  input logic bist_mode,
  input logic bist_enable,
  input logic bist_write,
  input logic bist_read
);

  longint enabled_cycles = 0;
  longint access_cycles  = 0;
  longint idle_enables   = 0;
  longint unknown_pins   = 0;

  // ==========================================================================
  // Functional port
  // ==========================================================================

  always @(posedge clk) begin
    if ($isunknown({bist_mode, enable, write, read})) begin
      unknown_pins++;
    end else if (!bist_mode && enable) begin
      enabled_cycles++;
      if (write || read) access_cycles++;
      else idle_enables++;
    end
  end

  // ==========================================================================
  // BIST port
  // ==========================================================================

  // The macro takes every pin from its BIST port while A_BIST_EN is high
  always @(posedge bist_clk) begin
    if ($isunknown({bist_mode, bist_enable, bist_write, bist_read})) begin
      unknown_pins++;
    end else if (bist_mode && bist_enable) begin
      enabled_cycles++;
      if (bist_write || bist_read) access_cycles++;
      else idle_enables++;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  final begin
    $display("SRAM %m enabled %0d accesses %0d unknown %0d", enabled_cycles, access_cycles,
             unknown_pins);
    $display("FIGURE sram_idle_enables %m %0d", idle_enables + unknown_pins);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_monitor u_sram_monitor (
  .clk         (A_CLK),
  .enable      (A_MEN),
  .write       (A_WEN),
  .read        (A_REN),
  .bist_clk    (A_BIST_CLK),
  .bist_mode   (A_BIST_EN),
  .bist_enable (A_BIST_MEN),
  .bist_write  (A_BIST_WEN),
  .bist_read   (A_BIST_REN)
);

bind RM_IHPSG13_1P_512x16_c2_bm_bist sram_monitor u_sram_monitor (
  .clk         (A_CLK),
  .enable      (A_MEN),
  .write       (A_WEN),
  .read        (A_REN),
  .bist_clk    (A_BIST_CLK),
  .bist_mode   (A_BIST_EN),
  .bist_enable (A_BIST_MEN),
  .bist_write  (A_BIST_WEN),
  .bist_read   (A_BIST_REN)
);
