# ============================================================================
# power_ratios.tcl
# Power of each workload at the typical corner
# ============================================================================

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_io       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set kit_sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set_thread_count 2

# ============================================================================
# Design and typical corner
# ============================================================================

read_db $::env(POWER_ODB)
read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_io/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $kit_sram/${macro}_typ_1p20V_25C.lib
}

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "PARASITICS extracted $::env(POWER_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "PARASITICS placement estimate"
}

# ============================================================================
# Workloads
# ============================================================================

# Output pads drive their board load from the pad supply, input pads drive
# the core from the core supply. The timer sums a cell's internal power over
# all its supply pins, so only this switching power can be given by rail.
set output_pads [get_cells -quiet -filter "ref_name == sg13g2_IOPadOut16mA" *]
set input_pads  [get_cells -quiet -filter "ref_name == sg13g2_IOPadIn" *]

foreach {workload saif} $::env(POWER_WORKLOADS) {
  read_saif -scope chachani_tb/dut $saif
  puts "WORKLOAD $workload"
  report_power -digits 6

  foreach {rail pads} [list iovdd $output_pads vdd $input_pads] {
    set switching 0.0
    foreach pad $pads {
      set switching [expr {$switching + [lindex [sta::instance_power $pad [sta::cmd_scene]] 1]}]
    }
    puts "PAD_SWITCHING $rail $switching"
  }
}

# ============================================================================
# Annotation
# ============================================================================

# Pins of the last workload by the origin of their activity: the simulation
# (saif), an ungated clock (clock), a tie cell (constant), or the timer's
# own propagation
set origins [dict create]
set unknown {}
foreach pin [get_pins *] {
  if {[get_property $pin direction] eq "internal"} continue
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin eq "unknown" && [llength $unknown] < 10} {
    lappend unknown [get_full_name $pin]
  }
}
puts "ORIGINS $origins"
puts "UNKNOWN $unknown"
