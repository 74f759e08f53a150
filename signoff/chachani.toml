# ============================================================================
# chachani.toml
# Sign-off configuration of the chip level
# ============================================================================

include = "signoff/chachani.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/chachani/results/ihp-sg13g2/chachani/base/1_2_yosys.v"
odb   = "build/chachani/results/ihp-sg13g2/chachani/base/6_final.odb"
gds   = "build/chachani/results/ihp-sg13g2/chachani/base/6_final.gds"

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
# Liberty limits lie below it while their delay tables reach 30 pF.
[[timing.macro_pin]]
name   = ["gen_txd*.u_pad/pad", "gen_port_pads*.u_tx_en/pad", "u_pad_spi_miso/pad", "u_pad_irq_n/pad"]
reason = "sg13g2_IOPadOut16mA drives the 10 pF board load; its Liberty capacitance and slew limits lie below that load while its delay tables reach 30 pF"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan chains are stitched in the flow on the RMII pins; functional mode holds both test inputs low"
