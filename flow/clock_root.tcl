# ============================================================================
# clock_root.tcl
# Distribution point region for the root gates
# ============================================================================

# The root gates, the clock muxes, the wake and reset synchronizers and the
# receive-hold flops of u_clk sit in one region at the die centre, where the
# core clock trunk ends, so that every balanced branch starts from the same
# point. The rest of u_clk is left to the placer. The region is made after
# global placement, which misjudges a region's free area beside macros
# (GPL-0302), and its cells are spread over it for legalization. They join
# no group, because the placement optimizer moves group members out of
# their region (DPL-0008), and the region only marks the trunk's end.
source $::env(CHACHANI_ROOT)/flow/regions.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [clock_root_box] root_lx root_ly root_ux root_uy

set region [odb::dbRegion_create $block clock_root]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {int($root_lx * $dbu)}] [expr {int($root_ly * $dbu)}] \
  [expr {int($root_ux * $dbu)}] [expr {int($root_uy * $dbu)}]

set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_core.u_clk.*" $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master] || [string match "*_mux.u_cell" $name] ||
      [string match "*_sync.*" $name] || [string match "*_reset.*" $name] ||
      [string match "*.crs_hold*" $name]} {
    lappend members $inst
  }
}
if {![llength $members]} { error "clock root: no u_clk instance found" }

# Members on an even grid over the region
set root_width  [expr {$root_ux - $root_lx}]
set root_height [expr {$root_uy - $root_ly}]
set columns [expr {int(ceil(sqrt([llength $members] * $root_width / $root_height)))}]
set rows    [expr {int(ceil(double([llength $members]) / $columns))}]
set index 0
foreach inst $members {
  set x [expr {$root_lx + ($index % $columns + 0.5) * $root_width / $columns}]
  set y [expr {$root_ly + ($index / $columns + 0.5) * $root_height / $rows}]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}
puts "clock root: [llength $members] instances in a ${root_width} x ${root_height} um region at ($root_lx, $root_ly)"
