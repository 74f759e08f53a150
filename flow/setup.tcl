# ============================================================================
# setup.tcl
# Kit paths, timing corners and thread count
# ============================================================================

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(PLATFORM_DIR)
set sram_macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# ============================================================================
# Corners
# ============================================================================

# The SRAM views are characterized at -55 C for the fast corner
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]

foreach macro $sram_macros {
  lappend slow_libs $kit_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  lappend fast_libs $kit_dir/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

set ::env(CORNERS)        "slow fast"
set ::env(SLOW_LIB_FILES) $slow_libs
set ::env(FAST_LIB_FILES) $fast_libs

# ============================================================================
# Threads
# ============================================================================

set_thread_count 8
