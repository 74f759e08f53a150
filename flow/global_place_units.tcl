# ============================================================================
# global_place_units.tcl
# Global placement stage, region by region (replaces the flow's 3_3 step)
# ============================================================================

utl::set_metrics_stage "globalplace__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_2_place_iop.odb 2_floorplan.sdc
source $::env(CHACHANI_ROOT)/flow/unit_regions.tcl

set_dont_use $::env(DONT_USE_CELLS)

set density $::env(PLACE_DENSITY)

# Target density of each region where it differs from PLACE_DENSITY. The
# core region (the spine and the free row) holds about 41% of its rows'
# area, and at 0.66 the placer packed it round the spine's centre: with
# the clock tree in, the global route of run 016 stalled there at about
# 3,400 overflow on 7,200 nets, against 82 without the tree. At 0.50 it
# spreads over most of the spine.
set region_density [dict create core 0.50]
set arguments [list -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
                    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]

# The passes are not timing driven: with -timing_driven, even with the
# resizer's buffers virtual, the placer's buffering stopped inside a
# region's extent (RSZ-2008, wire step options empty, run 014). Timing is
# left to the repair of the later stages.
set region_arguments $arguments

# Density screen at the east end of channel T. The classifier's compare
# cells gather beside the ends of the way SRAMs, where the ways' nets leave
# the channel for the spine: they filled 79% of the area there in run 017,
# against about 50% in the rest of the core region, and every violation
# that the detailed route left lay in that spot. A screen from 30 um inside
# the channel to 60 um into the spine moved the crowd to both of its edges
# (run 027), so it now reaches 90 um inside and 120 um into the spine.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [dict get [chachani_regions] channel_T] mouth_lx mouth_ly mouth_ux mouth_uy
set screen [odb::dbBlockage_create $block \
  [expr {round(($mouth_ux - 90) * $dbu)}] [expr {round(($mouth_ly - 30) * $dbu)}] \
  [expr {round(($mouth_ux + 120) * $dbu)}] [expr {round(($mouth_uy + 30) * $dbu)}]]
$screen setMaxDensity 40
puts "unit regions: density screen at x [expr {$mouth_ux - 90}] to [expr {$mouth_ux + 120}] um"

# Density screen over the distribution point. The root gates are moved
# into it after this step, and the tree's buffers and its repair follow.
# Without the screen the placer filled it too. In run 027 the cells
# covered the rows there, and 70 of the 357 violations left after pass 15
# of the detailed route lay round it.
lassign [clock_root_box] root_lx root_ly root_ux root_uy
set root_screen [odb::dbBlockage_create $block \
  [expr {round($root_lx * $dbu)}] [expr {round($root_ly * $dbu)}] \
  [expr {round($root_ux * $dbu)}] [expr {round($root_uy * $dbu)}]]
$root_screen setMaxDensity 25
puts "unit regions: density screen over the distribution point at ($root_lx, $root_ly)"

# Region of every cell, and a first wirelength-only placement of the whole
# design whose positions are then moved into each cell's region
set labels [unit_labels]
set region_boxes [unit_region_boxes]
set members [dict create]
dict for {inst region} $labels { dict lappend members $region $inst }
dict for {region list} $members {
  puts [format "unit regions: %-10s %6d cells" $region [llength $list]]
}

log_cmd global_placement -skip_nesterov_place -density $density {*}$arguments
dict for {inst region} $labels { unit_project $inst [dict get $region_boxes $region] }

# The east and west bands first, while the core region's cells still lie
# in the spine, since their widened extents reach into the link row; then
# the core region against them, the other bands and the channels, and at
# last the core region and the bands once more against placed neighbours
set order {band_east band_west core band_north band_south
           channel_A channel_T channel_B channel_C channel_D
           core band_north band_east band_south band_west}
foreach region $order {
  set start [clock seconds]
  set target [expr {[dict exists $region_density $region] ? [dict get $region_density $region] : $density}]
  unit_place_region $region [dict get $members $region] [dict get $region_boxes $region] \
    $target $region_arguments
  puts "unit regions: $region in [expr {[clock seconds] - $start}] s"
}

log_cmd estimate_parasitics -placement
report_metrics 3 "global place" false false

source_step_tcl POST GLOBAL_PLACE

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
