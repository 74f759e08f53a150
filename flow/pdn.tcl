# ============================================================================
# pdn.tcl
# Core ring, standard cell grid and SRAM grids
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The ring fills the 30 um between the pads and the core. Its TopMetal2
# sides are 10 um wide, so VDD and VSS keep the 5 um that TM2.bR asks for
# beside lines wider than 5 um.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} \
  -spacings {5.0 5.0} -core_offsets {2.0 2.0} -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Metal5 runs along the Metal1 rails, so a core strap there would block the
# rail vias beneath it. Metal5 carries supply only over the SRAMs.
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6  -offset 13.6 \
  -spacing 32.8 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6  -offset 13.6 \
  -spacing 32.8 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# SRAM grids
# ============================================================================

# The SRAM supplies are upright Metal4 pins at the right end of each macro.
# Metal5 lines cover the span of those pins and reach the TopMetal1 straps
# above. A grid over the whole macro outline stalled pdngen together with
# the pad connections of the ring, so it covers the pins only.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master] && $master ni $sram_cells} { lappend sram_cells $master }
}

define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE \
  -halo {10.0 10.0 10.0 10.0} -grid_over_pg_pins
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 24.0 -offset 6.0 -spacing 9.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The flow runs pdngen once this file is read
