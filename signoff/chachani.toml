# ============================================================================
# chachani.toml
# Sign-off configuration of the chip level
# ============================================================================

include = "signoff/chachani.limits.toml"
design  = "design.json"
patience = 4

# The build variant under judgement: make's VARIANT, main unless given
# (signoff run ... -D variant=NAME)
[vars]
variant = "main"

[files]
synth = "build/chachani/results/ihp-sg13g2/chachani/$variant/1_2_yosys.v"
odb   = "build/chachani/results/ihp-sg13g2/chachani/$variant/6_final.odb"
gds   = "build/chachani/results/ihp-sg13g2/chachani/$variant/6_final_sealed.gds"

# The kit's extra rule decks are left out, as a release run leaves them out
# above 10,000 cells. On run 016b's sealed GDS two of them ran single-core
# for over 80 minutes without ending. The main, wells and density decks run.
[decks]
extra_rules = false

# ============================================================================
# Macros and corners
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The kit characterizes its SRAMs at -55 C only for the fast corner
[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib"]

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ============================================================================
# Board
# ============================================================================

# Every input is driven like a four-drive buffer, as the constraints state
[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# The output pads drive the 10 pF board load of the specification. Their
# Liberty limits lie below it while their delay tables reach 15 pF.
[[timing.macro_pin]]
name   = ["gen_txd*.u_pad/pad", "gen_port_pads*.u_tx_en/pad", "u_pad_spi_miso/pad", "u_pad_irq_n/pad"]
reason = "sg13g2_IOPadOut16mA drives the 10 pF board load; its Liberty capacitance and slew limits lie below that load while its delay tables reach 15 pF"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan chains are stitched in the flow on the RMII pins; functional mode holds both test inputs low"

# ============================================================================
# Crossings: resets
# ============================================================================

# Listed ahead of the pin reset entry, which would otherwise take u_spi too
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func", "bist"]
reason = "u_spi takes rst_n without a synchronizer, because spi_sclk runs only inside a frame and would not release a synchronous reset. At the release every u_spi flop already has its reset value at D, except the clock counter, which spi_cs_n also clears between frames. A clock edge near the release can therefore upset only a frame that the host started before rst_n rose."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "The pin reset asserts every domain at once and is released through reset_sync in clk_core and clk_rmii. In test mode reset_sync passes rst_n straight through, so this entry holds only in the functional modes."

[[crossing]]
scheme = "reset"
from   = ["u_core.u_clk.rmii_hold"]
modes  = ["func", "bist"]
reason = "The RMII soft reset and the BIST hold leave the core domain from one flop, so the RMII reset synchronizer sees a single glitch-free source."

[[crossing]]
scheme = "reset"
from   = ["u_core.u_port[*].u_core_reset.stage", "u_core.u_port[*].u_rmii_reset.stage"]
modes  = ["func", "bist"]
reason = "Each port FIFO takes the reset of its other side, from that side's regional reset stage, through its own reset_sync, so a reset of either domain clears both pointers and both pointer synchronizers. Synthesis merges the equal peer synchronizers of the receive and transmit FIFOs."

# ============================================================================
# Two-flop synchronizers
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_port[*].u_slice.u_rx_fifo.wr_gray", "u_core.u_port[*].u_slice.u_rx_fifo.wr_binary[2]",
          "u_core.u_port[*].u_slice.u_rx_fifo.rd_gray", "u_core.u_port[*].u_slice.u_rx_fifo.rd_binary[2]",
          "u_core.u_port[*].u_slice.u_tx_fifo.wr_gray", "u_core.u_port[*].u_slice.u_tx_fifo.wr_binary[2]",
          "u_core.u_port[*].u_slice.u_tx_fifo.rd_gray", "u_core.u_port[*].u_slice.u_tx_fifo.rd_binary[2]"]
reason = "Gray write and read pointers of the receive and transmit FIFOs. The top Gray bit equals the top bit of the binary count, and synthesis keeps one flop for both under either name."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.spi_req_toggle", "u_core.u_clk.spi_ack_toggle",
          "u_core.u_port[*].u_slice.u_sched.tx_start_toggle", "u_core.u_port[*].u_slice.u_rmii_tx.tx_start_seen"]
reason = "Toggle handshakes. The SPI request and its acknowledge pass between clk_spi and clk_core, and the transmit start and its seen flag between clk_core and clk_rmii. Each toggle changes once per transfer and is held until the other side answers."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_port[*].u_slice.u_rmii_rx.frame_active", "u_core.u_port[*].u_slice.u_rmii_tx.frame_active"]
reason = "Frame activity of the RMII receiver and transmitter leaves a clk_rmii flop and is read in clk_core for frame_idle and for the core clock request of the slice."

[[crossing]]
scheme = "synchroniser"
from   = ["rmii_crs_dv"]
to     = ["u_core.u_clk.gen_wake[*].u_crs_sync.stage1"]
modes  = ["func", "bist"]
reason = "Receive activity on rmii_crs_dv opens the core gate of its port. The wake synchronizers sample the pin on the free core clock, which runs while the port's gated clocks are stopped."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.frame_accept"]
reason = "Frame acceptance (init done and no frame stop) leaves one clk_core flop and is synchronized into the RMII receiver of every slice."

# ============================================================================
# Held data
# ============================================================================

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.spi_write", "u_core.u_spi.spi_addr", "u_core.u_spi.spi_wdata"]
reason = "u_spi holds the request from its toggle until the acknowledge returns. u_clk captures it only on a new toggle seen through the request synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_clk.spi_rdata", "u_core.u_clk.spi_refused"]
reason = "u_clk sets the answer in the cycle it toggles the acknowledge and holds it until the next request. u_spi loads it into its shift register only when the synchronized acknowledge shows no request pending."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_port[*].u_slice.u_rx_fifo.storage", "u_core.u_port[*].u_slice.u_tx_fifo.storage"]
reason = "A FIFO word is written on the edge that moves the write pointer over it, and the read side uses it only after that pointer has passed the two-flop synchronizer and cleared the empty flag. The word then stays unchanged until the synchronized read pointer has moved past it."
