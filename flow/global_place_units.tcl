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

# Density screens, at channel T's east end and over the distribution
# point. The classifier's compare cells gather beside the ends of the way
# SRAMs, where the ways' nets leave the channel for the spine: they filled
# 79% of the area there in run 017, and every violation that its detailed
# route left lay in that spot. The root gates are moved into the
# distribution point after this step, and the tree's buffers and its
# repair follow, so the placer keeps other cells out of it. Of the 357
# violations that run 027's detailed route left after pass 15, 70 lay
# round the distribution point and 285 at the channel's end and in the
# spine beside it.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set screens {}
foreach {name box limit} [density_screens] {
  set screen [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $screen setMaxDensity $limit
  lappend screens $screen
  puts "unit regions: density screen $name at $box, $limit%"
}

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

# The screens go once the cells have their places. The legalizer reads a
# screen as a full blockage: in run 028 it moved every cell out of both,
# the root gates with them, and packed the rows beside them to over 100%.
foreach screen $screens { odb::dbBlockage_destroy $screen }

log_cmd estimate_parasitics -placement
report_metrics 3 "global place" false false

source_step_tcl POST GLOBAL_PLACE

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
