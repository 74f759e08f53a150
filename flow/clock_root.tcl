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
set die   [$block getDieArea]

set root_width  180.0
set root_height 180.0

set spine [dict get [chachani_regions] spine]
set center_x [expr {([lindex $spine 0] + [lindex $spine 2]) / 2.0}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set region [odb::dbRegion_create $block clock_root]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [expr {int(($center_x - $root_width / 2) * $dbu)}] [expr {int(($center_y - $root_height / 2) * $dbu)}] \
  [expr {int(($center_x + $root_width / 2) * $dbu)}] [expr {int(($center_y + $root_height / 2) * $dbu)}]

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
set columns [expr {int(ceil(sqrt([llength $members] * $root_width / $root_height)))}]
set rows    [expr {int(ceil(double([llength $members]) / $columns))}]
set index 0
foreach inst $members {
  set x [expr {$center_x - $root_width / 2 + ($index % $columns + 0.5) * $root_width / $columns}]
  set y [expr {$center_y - $root_height / 2 + ($index / $columns + 0.5) * $root_height / $rows}]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}
puts "clock root: [llength $members] instances in a ${root_width} x ${root_height} um region at ($center_x, $center_y)"
