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

# Back-to-back strips leave a 10 um strip between their halos. A cell there
# can leave it only sideways, because Metal2 and Metal4 are blocked over
# the strips on both sides, so the strip is blocked as well (run 010).
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [$inst getBBox] }
}
foreach lower $macros {
  foreach upper $macros {
    set gap [expr {([$upper yMin] - [$lower yMax]) / double($dbu)}]
    if {$gap <= 0 || $gap > 2 * $halo + 20.0} continue
    set left  [expr {max([$lower xMin], [$upper xMin]) / double($dbu)}]
    set right [expr {min([$lower xMax], [$upper xMax]) / double($dbu)}]
    if {$right <= $left} continue
    create_blockage -region [list [expr {$left - $halo}] [expr {[$lower yMax] / double($dbu)}] \
                                  [expr {$right + $halo}] [expr {[$upper yMin] / double($dbu)}]]
  }
}

# The free slot of the east column beside the link SRAM was blocked but for
# a control row in runs 012 and 013, because cells placed there were wired
# to the pin channels across the bank strips. Global placement now holds
# each unit to its region (unit_regions.tcl), so the slot is open to the
# spine's units again (run 014).
