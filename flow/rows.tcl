# ============================================================================
# rows.tcl
# Rows and placement blockages around the SRAM halos
# ============================================================================

# IHP has no tap or end cap cells, so the rows are only cut
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The global placer does not see the cut rows, so each halo is also a hard
# placement blockage. It is added after macro placement, whose area check
# would count it twice.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set bbox [$inst getBBox]
  create_blockage -region [list \
    [expr {[$bbox xMin] / double($dbu) - $halo}] [expr {[$bbox yMin] / double($dbu) - $halo}] \
    [expr {[$bbox xMax] / double($dbu) + $halo}] [expr {[$bbox yMax] / double($dbu) + $halo}]]
}
