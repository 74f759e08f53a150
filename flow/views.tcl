# ============================================================================
# views.tcl
# Hand-off views of the final database
# ============================================================================

set design   chachani
set view     $::env(VIEWS_VIEW)
set out_dir  $::env(VIEWS_DIR)
set kit_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sdc_dir  $::env(CHACHANI_ROOT)/constraints

set_thread_count 2
file mkdir $out_dir
read_db $::env(VIEWS_ODB)

# ============================================================================
# Abstract and netlist
# ============================================================================

if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  write_verilog $out_dir/$design.v
  exit
}

# ============================================================================
# Libraries of one corner
# ============================================================================

# Corner    standard cells        pads                    SRAMs
set corners {
  slow      {slow_1p08V_125C      slow_1p08V_3p0V_125C    slow_1p08V_125C}
  typ       {typ_1p20V_25C        typ_1p2V_3p3V_25C       typ_1p20V_25C}
  fast      {fast_1p32V_m40C      fast_1p32V_3p6V_m40C    fast_1p32V_m55C}
}

# A session reads exactly one corner. With several corners loaded,
# write_timing_model gives the fast view the slow corner's clock-to-output.
set corner [expr {$view eq "sdc" ? "slow" : $::env(VIEWS_CORNER)}]
lassign [dict get $corners $corner] cell_suffix pad_suffix sram_suffix

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_suffix.lib
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_io_$pad_suffix.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}

# ============================================================================
# Constraints of one mode
# ============================================================================

if {$view eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  read_sdc $sdc_dir/$mode.sdc
  write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
  exit
}

# ============================================================================
# Parasitics and timing model of one corner
# ============================================================================

extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit's extraction rules are nominal. Sign-off times the slow corner
# with 12% more wire capacitance and the fast corner with 12% less (the
# spread of the kit's other rule sets), by the SPEF's capacitance unit, so
# the view's SPEF carries the same unit and the timing model is written
# from it. The extractor only warns on a database without routing and
# writes nothing.
set cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]
set spef $out_dir/${design}_$corner.spef
set nominal $out_dir/${design}_${corner}_nominal.spef
file delete $spef $nominal
write_spef $nominal
if {![file exists $nominal]} { error "no parasitics extracted from $::env(VIEWS_ODB): is it routed?" }
set source [open $nominal]
set text [read $source]
close $source
file delete $nominal
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $cap_scale $corner] PF" text]} {
  error "the extracted SPEF has no capacitance unit of 1 pF"
}
set target [open $spef w]
puts -nonewline $target $text
close $target
unset text
read_spef $spef

# write_timing_model adds the driving cell of the clock port to every arc,
# so the model is written from the functional constraints without it.
set source [open $sdc_dir/func.sdc]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $out_dir/func_undriven_$corner.sdc
set target [open $model_sdc w]
puts $target $text
close $target
read_sdc $model_sdc
file delete $model_sdc

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib

