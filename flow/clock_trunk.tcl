# ============================================================================
# clock_trunk.tcl
# Core clock trunk and the clock tree roots
# ============================================================================

# The trunk runs from the clk_core pad east along the south band to the foot
# of the spine and up the spine to the distribution point. The tree builder
# is then given only the nets below the trunk, because it would otherwise
# buffer the trunk again as one wide net.
source $::env(CHACHANI_ROOT)/flow/regions.tcl

# ORFS sources this file inside a procedure, so shared values are global
global dbu trunk_buffer trunk_spacing

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

set trunk_buffer  sg13g2_buf_16
set trunk_spacing 250.0

proc inst_center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ============================================================================
# Trunks
# ============================================================================

# Buffers every trunk_spacing along a path of corner points (um). Every sink
# of the source net moves to the last buffer, which is returned.
proc build_trunk {name source points} {
  global dbu trunk_buffer trunk_spacing
  set block [ord::get_db_block]

  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil($length / $trunk_spacing)))}]

  set sinks {}
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }

  set master [[ord::get_db] findMaster $trunk_buffer]
  set previous $source
  for {set index 0} {$index < $count} {incr index} {
    # Point at this distance along the path
    set distance [expr {$index * $length / $count}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$distance <= $leg} break
      set distance [expr {$distance - $leg}]
    }
    set fraction [expr {$leg > 0 ? $distance / $leg : 0.0}]
    set x [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}]
    set y [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]

    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    set net    [odb::dbNet_create $block "${name}_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set previous $net
  }

  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $previous
  }
  puts "clock trunk: $name has $count x $trunk_buffer over [format %.0f $length] um and [llength $sinks] sinks at its end"
  return $previous
}

proc pad_point {pad} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} { error "clock trunk: no pad $pad" }
  return [inst_center $inst]
}

proc pad_net {pad} {
  set net [[[[ord::get_db_block] findInst $pad] findITerm p2c] getNet]
  if {$net eq "NULL"} { error "clock trunk: $pad drives no net" }
  return $net
}

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set root_box [lindex [[$block findRegion clock_root] getBoundaries] 0]
set root_x   [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
set root_lower [expr {[$root_box yMin] / double($dbu)}]
set root_upper [expr {[$root_box yMax] / double($dbu)}]

# Registers on the free core clock gather at the trunk's end, so that its
# own tree stays inside the region rather than spanning the die
set box_width  [expr {([$root_box xMax] - [$root_box xMin]) / double($dbu)}]
set box_height [expr {$root_upper - $root_lower}]
set outside {}
foreach iterm [[pad_net u_pad_clk_core] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![$inst isPlaced]} continue
  lassign [inst_center $inst] x y
  if {abs($x - $root_x) > $box_width / 2 || $y < $root_lower || $y > $root_upper} { lappend outside $inst }
}
set columns [expr {max(1, int(ceil(sqrt([llength $outside]))))}]
set index 0
foreach inst $outside {
  set x [expr {$root_x - $box_width / 2 + ($index % $columns + 0.25) * $box_width / $columns}]
  set y [expr {$root_lower + ($index / $columns + 0.25) * $box_height / $columns}]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  incr index
}
puts "clock trunk: [llength $outside] registers on the free core clock moved to the trunk's end"

# Core clock: east along the south band, then up the spine
lassign [pad_point u_pad_clk_core] pad_x pad_y
set band_y [expr {$core_ly + 40.0}]
set core_end [build_trunk clock_trunk [pad_net u_pad_clk_core] [list \
  [list [expr {max($pad_x, $core_lx + 20.0)}] $band_y] [list $root_x $band_y] [list $root_x $root_lower]]]

# RMII clock: west from the east pad through the control row beside the
# link SRAM, then along the top of that SRAM to the spine
set link [[$block findInst u_core.u_qm.u_link.u_ram] getBBox]
set link_east  [expr {[$link xMax] / double($dbu) + 40.0}]
set link_north [expr {[$link yMax] / double($dbu) + 25.0}]
lassign [pad_point u_pad_clk_rmii] pad_x pad_y
build_trunk rmii_trunk [pad_net u_pad_clk_rmii] [list \
  [list [expr {$core_ux - 20.0}] $pad_y] [list $link_east $pad_y] [list $link_east $link_north] \
  [list $root_x $link_north] [list $root_x $root_upper]]

# SPI clock: down the spine from the north pad
lassign [pad_point u_pad_spi_sclk] pad_x pad_y
build_trunk spi_trunk [pad_net u_pad_spi_sclk] [list \
  [list $pad_x [expr {$core_uy - 20.0}]] [list $root_x [expr {$core_uy - 20.0}]] [list $root_x $root_upper]]

# ============================================================================
# Free-clock roots
# ============================================================================

# The registers and leaf gates that the core trunk and the RMII clock mux
# reach without a root gate hang on a buffer of their own, so that their
# branch can be delayed to meet the gated branches like any root gate
proc free_root {name net} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "u_core.u_clk.*" [$inst getName]] && [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {[string match "u_core.u_clk.u_*_mux.u_cell" [$inst getName]]} continue
    lappend sinks $iterm
  }
  if {![llength $sinks]} { error "clock trunk: no free registers on [$net getName]" }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  set driver [[lindex $sinks 0] getInst]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  puts "clock trunk: $name drives [llength $sinks] registers and leaf gates"
  return $output
}

set core_free [free_root clock_free_root $core_end]
set rmii_free [free_root rmii_free_root \
  [[[$block findInst u_core.u_clk.u_rmii_mux.u_cell] findITerm X] getNet]]

# Legal sites for the new buffers and the gathered registers before the
# roots are held in place
detailed_placement

# ============================================================================
# Fixed roots
# ============================================================================

# The tree builder moves clock gates towards their sinks, so the trunk
# buffers, the root gates and the clock muxes are held where they stand
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clock|rmii|spi)_trunk_[0-9]+$} $name] || [regexp {^(clock|rmii)_free_root$} $name] ||
      ([string match "u_core.u_clk.*" $name] && [string match sg13g2_slgcp_* [[$inst getMaster] getName]]) ||
      [string match "u_core.u_clk.u_*_mux.u_cell" $name]} {
    $inst setPlacementStatus FIRM
  }
}

# ============================================================================
# Tree roots
# ============================================================================

# The tree is built below the core trunk's end, below the RMII and SPI
# clock muxes and below every clock gate, since gated nets get a tree only
# when named
set roots [list [$core_end getName] [$core_free getName] [$rmii_free getName]]
foreach mux {u_core.u_clk.u_rmii_mux.u_cell u_core.u_clk.u_spi_mux.u_cell} {
  lappend roots [[[[$block findInst $mux] findITerm X] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend roots [$net getName] }
}

# Clock nets keep the default rule: with a non-default rule on each of
# several thousand clock nets, the global router restarts its overflow loop
# for every rule it drops in a congested area (GRT-0273, run 012)
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets [join $roots " "]]
puts "clock trunk: tree built below [llength $roots] roots"
