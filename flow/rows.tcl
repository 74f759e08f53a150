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

# The free slot of the east column keeps only the control row beside the
# link SRAM. Cells placed above or below it were wired to the pin channels
# across the bank strips, where no vertical track exists (run 011).
set link {}
set column_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[string match "*u_link*" [$inst getName]]} { set link [$inst getBBox] }
}
if {$link eq ""} { error "rows: no link SRAM" }
set slot_lower 0
set slot_upper 1e9
foreach box $macros {
  if {[$box xMax] <= [$link xMin]} continue
  set column_right [expr {max($column_right, [$box xMax])}]
  if {[$box yMax] <= [$link yMin]} { set slot_lower [expr {max($slot_lower, [$box yMax])}] }
  if {[$box yMin] >= [$link yMax]} { set slot_upper [expr {min($slot_upper, [$box yMin])}] }
}
set control_margin 55.0
set left  [expr {[$link xMin] / double($dbu) - $halo}]
set right [expr {$column_right / double($dbu) + $halo}]
create_blockage -region [list $left [expr {$slot_lower / double($dbu)}] \
                              $right [expr {[$link yMin] / double($dbu) - $control_margin}]]
create_blockage -region [list $left [expr {[$link yMax] / double($dbu) + $control_margin}] \
                              $right [expr {$slot_upper / double($dbu)}]]
