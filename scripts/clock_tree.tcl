# ============================================================================
# clock_tree.tcl
# Clock sink latencies at one corner
# ============================================================================

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ============================================================================
# Corner
# ============================================================================

switch $::env(CLOCK_TREE_CORNER) {
  slow    { set corner {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C} }
  typical { set corner {stdcell_typ_1p20V_25C   io_typ_1p2V_3p3V_25C    typ_1p20V_25C} }
  fast    { set corner {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C} }
}
lassign $corner stdcell io sram

read_db $::env(CLOCK_TREE_ODB)
read_liberty $platform_lib/sg13g2_$stdcell.lib
read_liberty $platform_lib/sg13g2_$io.lib
# The SRAM views are characterized at -55 C for the fast corner
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $kit_sram/${macro}_$sram.lib
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# Every clock is propagated, whatever the database holds, because the tree is what is measured
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

if {$::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
  puts "PARASITICS extracted $::env(CLOCK_TREE_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}

# ============================================================================
# Sinks
# ============================================================================

# A sink's latency is the mean of its early and late arrival of the active
# edge, which under the symmetric derates is the underated delay
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    dict for {name seconds} $corners {
      puts "SINK $clock [get_full_name $pin] [format %.4f [expr {$seconds * 1e9}]]"
    }
  }
}
