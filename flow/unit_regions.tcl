# ============================================================================
# unit_regions.tcl
# Region of the plan for every cell, and global placement region by region
# ============================================================================

# Without regions the global placer spread every unit over the whole core:
# in run 013 2,694 port-slice flops sat in the spine, 1,532 transmit-reader
# flops in the east band and 708 receive-assembler flops in the north band.
# The nets between such cells cross the SRAM strips, where no vertical
# track exists, and 439 of them made most of the global route's overflow
# (run 014). Each unit is therefore placed inside the region of the plan:
#
#   port slices 0 and 1, u_spi     north band
#   port slices 2 and 3            east band
#   port slices 4 and 5            south band
#   port slices 6 and 7            west band
#   bank pair of each pin channel  that channel
#   table ways' capture registers  channel T
#   spine units, u_cls, u_qm,      spine and the free row beside the link
#   u_regs, u_mbist, u_clk         SRAM
#
# The global placer's own regions can't serve: each region counted the
# fixed area of the whole core against its own and took its boxes' bounding
# box as its area (GPL-0302, target density below zero, run 014). Each
# region is therefore placed in turn with the rows and the core area cut
# down to its boxes and every other cell locked, so that the placer sees
# only that region.

source $::env(CHACHANI_ROOT)/flow/regions.tcl

proc unit_region {name} {
  if {[regexp {^u_core\.u_port\\?\[(\d)\\?\]} $name -> port]} {
    return [lindex {band_north band_north band_east band_east band_south band_south band_west band_west} $port]
  }
  if {[regexp {^u_core\.u_bank\\?\[(\d)\\?\]} $name -> bank]} {
    return channel_[lindex {A A B B C C D D} $bank]
  }
  if {[string match "u_core.u_spi.*" $name]} { return band_north }
  # The compare stage stays in the spine: in channel T it filled the
  # channel to 68% and its wires went over the ways (run 014)
  if {[string match "u_core.u_cls.u_way*" $name]} { return channel_T }
  foreach unit {u_rx_asm u_tx_rd u_wr_arb u_rd_arb u_qm u_regs u_mbist u_clk u_cls} {
    if {[string match "u_core.${unit}*" $name]} { return core }
  }
  return ""
}

# Boxes (um) of each region; the core region is the spine and the link row
proc unit_region_boxes {} {
  set boxes [chachani_regions]
  set result [dict create]
  foreach name {band_north band_east band_south band_west channel_A channel_B channel_C channel_D channel_T} {
    dict set result $name [list [dict get $boxes $name]]
  }
  dict set result core [list [dict get $boxes spine] [dict get $boxes link_row]]
  return $result
}

# Regions of the named registers and SRAMs that a cell's output reaches
# through unnamed logic, or "mixed" once there are two
proc unit_consumers {inst} {
  upvar 1 label label consumers consumers
  if {[dict exists $consumers $inst]} { return [dict get $consumers $inst] }
  dict set consumers $inst {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set other [$sink getInst]
      if {$other eq $inst} continue
      if {[dict exists $label $other]} {
        set regions [list [dict get $label $other]]
      } elseif {[[$other getMaster] getType] eq "BLOCK"} {
        set regions [lsearch -all -inline -not [list [unit_region [$other getName]]] ""]
      } else {
        set regions [unit_consumers $other]
      }
      foreach region $regions {
        if {$region ni $found} { lappend found $region }
      }
      if {[llength $found] > 1} {
        dict set consumers $inst mixed
        return mixed
      }
    }
  }
  dict set consumers $inst $found
  return $found
}

# Region of every movable standard cell. Synthesis is flat, so only
# registers keep their unit's name. A cell whose logic feeds the registers
# of one region alone takes that region: run 022's admission count, fed
# by the port slices and read by u_qm, had taken the bands by the vote
# below, and its nets crossed the SRAM strips, where no vertical track
# exists. Every other cell takes the region that most of its neighbours
# have, over nets of at most 24 pins, until no more cells are named. The
# few cells left over join the core region.
proc unit_labels {} {
  set block [ord::get_db_block]
  set label [dict create]
  set free {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
    set region [unit_region [$inst getName]]
    if {$region ne ""} {
      dict set label $inst $region
    } else {
      lappend free $inst
    }
  }
  set named [dict size $label]

  set consumers [dict create]
  set by_consumer [dict create]
  set undecided {}
  foreach inst $free {
    set regions [unit_consumers $inst]
    if {[llength $regions] == 1 && $regions ne "mixed"} {
      dict set by_consumer $inst $regions
    } else {
      lappend undecided $inst
    }
  }
  set label [dict merge $label $by_consumer]
  set free $undecided
  set consumed [dict size $by_consumer]

  set neighbours [dict create]
  foreach inst $free {
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set iterms [$net getITerms]
      if {[llength $iterms] > 24} continue
      foreach other $iterms {
        set neighbour [$other getInst]
        if {$neighbour ne $inst} { lappend list $neighbour }
      }
    }
    dict set neighbours $inst $list
  }

  for {set round 0} {$round < 12} {incr round} {
    set added [dict create]
    set left {}
    foreach inst $free {
      set count [dict create]
      foreach neighbour [dict get $neighbours $inst] {
        if {[dict exists $label $neighbour]} { dict incr count [dict get $label $neighbour] }
      }
      if {[dict size $count] == 0} { lappend left $inst; continue }
      set best ""
      set most 0
      dict for {region number} $count {
        if {$number > $most} { set best $region; set most $number }
      }
      dict set added $inst $best
    }
    if {[dict size $added] == 0} break
    set label [dict merge $label $added]
    set free $left
  }
  puts "unit regions: $named named cells, $consumed by their loads,\
[expr {[dict size $label] - $named - $consumed}] by their neighbours, [llength $free] left to the core region"
  foreach inst $free { dict set label $inst core }
  return $label
}

# Moves a cell to the nearest point of its region
proc unit_project {inst boxes} {
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  set bbox [$inst getBBox]
  set x [expr {[$bbox xMin] / double($dbu)}]
  set y [expr {[$bbox yMin] / double($dbu)}]
  set width  [expr {[$bbox getDX] / double($dbu)}]
  set height [expr {[$bbox getDY] / double($dbu)}]
  set best {}
  set nearest 1e12
  foreach box $boxes {
    lassign $box lx ly ux uy
    set px [expr {min(max($x, $lx), $ux - $width)}]
    set py [expr {min(max($y, $ly), $uy - $height)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $nearest} { set nearest $distance; set best [list $px $py] }
  }
  lassign $best px py
  $inst setLocation [expr {int($px * $dbu)}] [expr {int($py * $dbu)}]
}

# Rows of the block as lists, to be cut down and made again
proc unit_rows_save {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    lappend rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
                       [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }
  return $rows
}

proc unit_rows_set {rows boxes} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach row [$block getRows] { odb::dbRow_destroy $row }
  set index 0
  foreach row $rows {
    lassign $row name site x y orient direction count spacing
    set height [$site getHeight]
    if {$boxes eq ""} {
      odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
      continue
    }
    # Parts of the row inside each box, on the row's own site grid
    foreach box $boxes {
      lassign [lmap value $box {expr {round($value * $dbu)}}] lx ly ux uy
      # A row on a box's edge touches the SRAM beyond it, which the placer
      # then takes to lie inside its core (GPL-0119)
      if {$y <= $ly || $y + $height >= $uy} continue
      set first [expr {max(0, int(ceil(double($lx - $x) / $spacing)))}]
      set last  [expr {min($count, int(floor(double($ux - $x) / $spacing)))}]
      if {$last - $first < 1} continue
      odb::dbRow_create $block unit_row_[incr index] $site [expr {$x + $first * $spacing}] $y \
        $orient $direction [expr {$last - $first}] $spacing
    }
  }
}

# Interval widened to at least the given length, first toward the nearer
# limit and then toward the other
proc unit_widen {low high length limit_low limit_high} {
  set missing [expr {$length - ($high - $low)}]
  if {$missing <= 0} { return [list $low $high] }
  if {$limit_high - $high < $low - $limit_low} {
    set step [expr {min($missing, $limit_high - $high)}]
    set high [expr {$high + $step}]
    set low  [expr {$low - ($missing - $step)}]
  } else {
    set step [expr {min($missing, $low - $limit_low)}]
    set low  [expr {$low - $step}]
    set high [expr {$high + ($missing - $step)}]
  }
  return [list $low $high]
}

# Global placement of one region's cells with all other cells locked
proc unit_place_region {region members boxes density arguments} {
  set block [ord::get_db_block]
  set rows [unit_rows_save]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $members { $inst setPlacementStatus PLACED }
  unit_rows_set $rows $boxes

  # The placer works inside the core area, so it becomes the rows' extent
  set core [$block getCoreArea]
  set saved [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set lx 1e12; set ly 1e12; set ux -1e12; set uy -1e12
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    set lx [expr {min($lx, [$bbox xMin])}]; set ly [expr {min($ly, [$bbox yMin])}]
    set ux [expr {max($ux, [$bbox xMax])}]; set uy [expr {max($uy, [$bbox yMax])}]
  }
  # The placer stops on any standard cell or macro taller or wider than
  # its core, even one outside it (GPL-0119), so a narrow region's extent
  # is widened to the largest SRAM; the rows stay those of the region.
  set largest_x 0
  set largest_y 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set bbox [$inst getBBox]
    set largest_x [expr {max($largest_x, [$bbox getDX])}]
    set largest_y [expr {max($largest_y, [$bbox getDY])}]
  }
  # Members lie in their boxes, but the first row may start above a box's
  # edge: the placer ignores cells outside its core, even movable ones
  foreach inst $members {
    set bbox [$inst getBBox]
    set x [expr {min(max([$bbox xMin], $lx), $ux - [$bbox getDX])}]
    set y [expr {min(max([$bbox yMin], $ly), $uy - [$bbox getDY])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
  }

  # An extent beyond the flow's core lost every cell (GPL-0136, no
  # placeable instances), so the widening stays inside it
  lassign $saved core_lx core_ly core_ux core_uy
  set rows_extent [list $lx $ly $ux $uy]
  lassign [unit_widen $lx $ux [expr {$largest_x + 2000}] $core_lx $core_ux] lx ux
  lassign [unit_widen $ly $uy [expr {$largest_y + 2000}] $core_ly $core_uy] ly uy
  set widened [expr {$rows_extent ne [list $lx $ly $ux $uy]}]
  set extent [odb::Rect]
  $extent init [expr {int($lx)}] [expr {int($ly)}] [expr {int($ux)}] [expr {int($uy)}]
  $block setCoreArea $extent

  # Locked cells in the widened part would count twice, as fixed cells and
  # as rowless area, so they wait just outside the extent meanwhile. In the
  # core region's own extent they are the few cells of channels C and D.
  set moved {}
  foreach inst [expr {$widened ? $locked : {}}] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "LOCKED"} continue
    set bbox [$inst getBBox]
    if {[$bbox xMax] <= $lx || [$bbox xMin] >= $ux || [$bbox yMax] <= $ly || [$bbox yMin] >= $uy} continue
    lassign [$inst getLocation] x y
    set west  [expr {[$bbox xMax] - $lx}]
    set east  [expr {$ux - [$bbox xMin]}]
    set south [expr {[$bbox yMax] - $ly}]
    set north [expr {$uy - [$bbox yMin]}]
    set shortest [expr {min($west, $east, $south, $north)}]
    lappend moved [list $inst $x $y]
    $inst setPlacementStatus PLACED
    if {$shortest == $west} {
      $inst setLocation [expr {int($x - $west)}] $y
    } elseif {$shortest == $east} {
      $inst setLocation [expr {int($x + $east)}] $y
    } elseif {$shortest == $south} {
      $inst setLocation $x [expr {int($y - $south)}]
    } else {
      $inst setLocation $x [expr {int($y + $north)}]
    }
    $inst setPlacementStatus LOCKED
  }

  puts "unit regions: placing [llength $members] cells of $region"
  # A pass that diverges (GPL-0305) leaves the placer's state behind, and
  # the next call crashed on it (run 014): the state is reset and the pass
  # tried again from the same positions with a coarser bin grid, then
  # without the initial placement
  set before [lmap inst $members {$inst getLocation}]
  set tries [list {} {-bin_grid_count 128} {-skip_initial_place -bin_grid_count 128}]
  foreach extra $tries {
    set status [catch {global_placement -density $density {*}$arguments {*}$extra} message]
    if {!$status} break
    puts "unit regions: $region: pass diverged with options '$extra' ($message)"
    gpl::replace_reset_cmd
    foreach inst $members location $before { $inst setLocation {*}$location }
  }
  set after [lmap inst $members {$inst getLocation}]
  foreach entry $moved {
    lassign $entry inst x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
  set core [odb::Rect]
  $core init {*}$saved
  $block setCoreArea $core
  unit_rows_set $rows {}
  foreach inst $locked { $inst setPlacementStatus PLACED }

  if {$status} { error "unit regions: $region: every try diverged ($message)" }

  # The placer skips a region quietly when it finds no movable cell in it
  set moved_cells 0
  foreach start $before end $after {
    if {$start ne $end} { incr moved_cells }
  }
  if {$moved_cells < [llength $members] / 2} {
    error "unit regions: $region: only $moved_cells of [llength $members] cells were placed"
  }
  return 1
}
