# ============================================================================
# report_place.tcl
# Timing, region density and picture after global placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 2_floorplan.sdc

# The scan-out muxes were stitched after the floorplan SDC was written
read_sdc $::env(CHACHANI_SDC)

estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/place_summary.txt
set out    [open $report w]

# ============================================================================
# Timing at the slow corner
# ============================================================================

puts $out "wns_slow_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $out "tns_slow_ns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
puts $out "whs_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
close $out

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/place_worst_endpoints.txt
report_checks -path_delay max -corner slow -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/place_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/place_electrical.txt

# ============================================================================
# Region density
# ============================================================================

# Cell area over row area inside each region, cells counted by their centre
proc region_density {name x1 y1 x2 y2} {
  global block dbu
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] lx ly ux uy
  set row_area 0.0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    set width  [expr {min($ux, [$bbox xMax]) - max($lx, [$bbox xMin])}]
    set height [expr {min($uy, [$bbox yMax]) - max($ly, [$bbox yMin])}]
    if {$width > 0 && $height > 0} { set row_area [expr {$row_area + double($width) * $height}] }
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x < $lx || $x >= $ux || $y < $ly || $y >= $uy} continue
    set cell_area [expr {$cell_area + double([$bbox getDX]) * [$bbox getDY]}]
  }
  set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  return [format "%-12s %10.0f %10.0f %6.1f" $name [expr {$cell_area / $dbu / $dbu}] \
    [expr {$row_area / $dbu / $dbu}] $density]
}

source $::env(CHACHANI_ROOT)/flow/regions.tcl

set out [open $::env(REPORTS_DIR)/place_density.txt w]
puts $out [format "%-12s %10s %10s %6s" region cell_um2 row_um2 pct]
foreach {name box} [chachani_regions] {
  puts $out [region_density $name {*}$box]
}
foreach {name box limit} [density_screens] {
  puts $out [region_density $name {*}$box]
}
close $out

# ============================================================================
# Picture
# ============================================================================

save_image -resolution 2.0 $::env(CHACHANI_ROOT)/build/chachani/place.png
