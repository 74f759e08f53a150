# ============================================================================
# regions.tcl
# Floorplan regions found from the placed SRAMs
# ============================================================================

# Name and box (um) of each port band, the spine, the pin channels and the
# free row beside the link SRAM
proc chachani_regions {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    {expr {$value / double($dbu)}}] core_lx core_ly core_ux core_uy

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set bbox [$inst getBBox]
    set box [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] \
      {expr {$value / double($dbu)}}]
    set name [$inst getName]
    if {[regexp {u_bank\\?\[(\d)\\?\]} $name -> index]} {
      set sram(bank$index) $box
    } elseif {[regexp {u_way\\?\[(\d)\\?\]} $name -> index]} {
      set sram(way$index) $box
    } else {
      set sram(link) $box
    }
  }

  set north [lindex $sram(bank0) 3]
  set south [lindex $sram(bank3) 1]
  set west  [lindex $sram(bank0) 0]
  set east  [lindex $sram(bank4) 2]
  set regions [list \
    band_north [list $core_lx $north $core_ux $core_uy] \
    band_south [list $core_lx $core_ly $core_ux $south] \
    band_west  [list $core_lx $south $west $north] \
    band_east  [list $east $south $core_ux $north] \
    spine      [list [lindex $sram(bank0) 2] $south [lindex $sram(bank4) 0] $north]]

  foreach {channel upper lower} {A bank0 bank1 T way0 way1 B bank2 bank3 C bank4 bank5 D bank6 bank7} {
    lappend regions channel_$channel [list [lindex $sram($upper) 0] [lindex $sram($lower) 3] \
                                           [lindex $sram($upper) 2] [lindex $sram($upper) 1]]
  }

  lappend regions link_row [list [lindex $sram(link) 0] [lindex $sram(bank6) 3] \
                                 [lindex $sram(bank4) 2] [lindex $sram(bank5) 1]]
  return $regions
}

# Box (um) of the distribution point region at the die centre, where the
# core clock trunk ends and the root gates sit
proc clock_root_box {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set size  180.0
  set spine [dict get [chachani_regions] spine]
  set center_x [expr {([lindex $spine 0] + [lindex $spine 2]) / 2.0}]
  set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  return [list [expr {$center_x - $size / 2}] [expr {$center_y - $size / 2}] \
               [expr {$center_x + $size / 2}] [expr {$center_y + $size / 2}]]
}

# Name, box (um) and target density (%) of each global placement screen.
# The screen at channel T's east end reaches 90 um inside the channel and
# 120 um into the spine.
proc density_screens {} {
  lassign [dict get [chachani_regions] channel_T] mouth_lx mouth_ly mouth_ux mouth_uy
  return [list \
    mouth [list [expr {$mouth_ux - 90}] [expr {$mouth_ly - 30}] [expr {$mouth_ux + 120}] [expr {$mouth_uy + 30}]] 40 \
    root  [clock_root_box] 25]
}
