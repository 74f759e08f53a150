# ============================================================================
# bist.sdc
# Memory BIST mode: functional clocks, March test at speed
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 8.6957 [get_ports clk_core]
create_clock -name clk_rmii -period 20.0   [get_ports clk_rmii]
create_clock -name clk_spi  -period 100.0  [get_ports spi_sclk]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.600 [get_clocks clk_rmii]
set_clock_uncertainty -setup 3.000 [get_clocks clk_spi]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# BIST is a register state, so both test pins are held low as in functional mode
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift, so the root gates follow their clock requests
set_case_analysis 0 [get_ports scan_en]
# With test_mode low the clock muxes pass only their functional input, but the
# timer still traces clk_core through the test input, so that arc is cut
set_disable_timing -from A1 -to X [get_cells {u_core.u_clk.u_rmii_mux.u_cell u_core.u_clk.u_spi_mux.u_cell}]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Board
# ============================================================================

set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# ============================================================================
# RMII ports, against clk_rmii at its pin
# ============================================================================

# The budgets count from the clock edge at the pin, so the tree's insertion
# at the port registers is part of every port path
set rmii_inputs  [get_ports {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]}]
set rmii_outputs [get_ports {rmii_txd[*] rmii_tx_en[*]}]

set_input_delay  -clock clk_rmii -max 10.0 $rmii_inputs
set_input_delay  -clock clk_rmii -min 2.0  $rmii_inputs
set_output_delay -clock clk_rmii -max 8.0  $rmii_outputs
set_output_delay -clock clk_rmii -min 0.0  $rmii_outputs

# ============================================================================
# SPI ports, against clk_spi at its pin
# ============================================================================

# The host samples spi_miso on the rising edge after the one that launched
# it, which is the default single-cycle check
set spi_inputs  [get_ports {spi_cs_n spi_mosi}]
set spi_outputs [get_ports spi_miso]

set_input_delay  -clock clk_spi -max 45.0 $spi_inputs
set_input_delay  -clock clk_spi -min 0.0  $spi_inputs
set_output_delay -clock clk_spi -max 45.0 $spi_outputs
set_output_delay -clock clk_spi -min 0.0  $spi_outputs

# ============================================================================
# Clock crossings
# ============================================================================

# Core to RMII passes sync_cell or async_fifo, so only its wires are bounded, by the core period
set_max_delay 8.6957 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rmii]
# Core to RMII is resampled by a synchronizer, so it has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rmii]
# RMII to core passes sync_cell or async_fifo, so only its wires are bounded, by the core period
set_max_delay 8.6957 -ignore_clock_latency -from [get_clocks clk_rmii] -to [get_clocks clk_core]
# RMII to core is resampled by a synchronizer, so it has no hold relation
set_false_path -hold -from [get_clocks clk_rmii] -to [get_clocks clk_core]
# The crs_dv wake synchronizers in u_clk sample the RMII pins directly, so the
# board's 10 ns input delay is part of the arrival and the bound adds it to the core period
set_max_delay 18.6957 -ignore_clock_latency -from [get_ports {rmii_crs_dv[*]}] -to [get_clocks clk_core]
# Core to SPI carries the acknowledge toggle through sync_cell, bounded by the core period
set_max_delay 8.6957 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
# Core to SPI is resampled by a synchronizer, so it has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
# SPI to core carries the request toggle and its held data, bounded by the core period
set_max_delay 8.6957 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
# SPI to core is resampled by a synchronizer, so it has no hold relation
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# ============================================================================
# Asynchronous ports
# ============================================================================

# rst_n is asynchronous to every clock and released through reset_sync, so its wires are bounded by the core period
set_max_delay 8.6957 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock to hold against
set_false_path -hold -from [get_ports rst_n]
# irq_n is read by the host without a clock, so its path from u_regs is bounded by the core period
set_max_delay 8.6957 -ignore_clock_latency -to [get_ports irq_n]
# irq_n has no clock to hold against
set_false_path -hold -to [get_ports irq_n]

# ============================================================================
# Scan inputs of the chain heads
# ============================================================================

# Each chain starts at an rmii_rxd pad, which also drives the scan data input
# (SCD) of the chain's first flop. The heads are stitched after placement,
# so they are found from the pads, through buffers and the shift hold
# repair's delay cells, and the flow reads this file before they exist.
set chain_heads {}
set rxd_pads [get_cells -of_objects [get_pins -of_objects [get_nets {rmii_rxd[*]}]]]
set drivers  [get_pins -of_objects $rxd_pads -filter "direction == output"]
while {[llength $drivers]} {
  set loads [get_pins -of_objects [get_nets -of_objects $drivers] -filter "direction == input"]
  set drivers {}
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "SCD"} {
      lappend chain_heads $pin
    } elseif {[string match sg13g2_buf_* [get_property $cell ref_name]] ||
              [string match sg13g2_dlygate* [get_property $cell ref_name]]} {
      lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
}
if {[llength $chain_heads]} {
  # Outside shift scan_en is held low, so the heads load D and never sample
  # SCD. The pads' paths to SCD keep only a bound, the board's 10 ns input
  # delay plus the core period as for the wake synchronizers. Hold stays
  # timed, and shift times these paths in full.
  set_max_delay 18.6957 -ignore_clock_latency -from [get_ports {rmii_rxd[*]}] -to $chain_heads
}
