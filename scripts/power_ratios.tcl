# ============================================================================
# power_ratios.tcl
# Power of one workload at the typical corner
# ============================================================================

set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit_sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ============================================================================
# Design and typical corner
# ============================================================================

read_db $::env(POWER_ODB)
read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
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
# Activity
# ============================================================================

set activity [dict create]
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
  lassign $line name density duty
  dict set activity $name [list $density $duty]
}
close $file

# Each RTL bit is set on the driver of the net that keeps its name; the
# timer propagates the rest from these
set flop_outputs 0
set flops_annotated 0
set others_annotated 0
foreach net [get_nets *] {
  set name [get_full_name $net]
  set known [dict exists $activity $name]
  if {$known} {
    lassign [dict get $activity $name] density duty
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} continue
    set flop [regexp {^sg13g2_s?df} [get_property [get_cells -of_objects $pin] ref_name]]
    if {$flop} {
      incr flop_outputs
    }
    if {!$known} continue
    set_power_activity -pins $pin -density $density -duty $duty
    if {$flop} {
      incr flops_annotated
    } else {
      incr others_annotated
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {!$known || [get_property $port direction] ne "input"} continue
    set_power_activity -input_ports $port -density $density -duty $duty
    incr others_annotated
  }
}
puts "ANNOTATED $flops_annotated $flop_outputs $others_annotated"

# ============================================================================
# Power
# ============================================================================

report_power
