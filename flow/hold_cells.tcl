# ============================================================================
# hold_cells.tcl
# Delay cells ahead of the hold endpoints that the hold repair leaves
# ============================================================================

# The hold repair stops with RSZ-0064 where its own moves run out: on run
# 023b's routed database it left -0.45 ns after 10 buffers, and on run
# 027's global route -0.09 ns after 42. Each endpoint that still misses
# gets delay cells right ahead of it, one for every 0.25 ns it misses by
# (a delay cell gives about 0.3 ns at the fast corner), where its setup
# slack covers 0.8 ns for each. An endpoint that would need more than
# four, or lacks the setup slack, is counted and left. The cells and
# their nets are named with the stage's prefix.
proc hold_delay_cells {margin prefix} {
  set cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
  set inserted 0
  set added 0
  set left 0
  # The paths are read first, and the setup slacks after them: a slack
  # query or an insertion updates the timing and leaves found paths stale
  # (signal 11 in getProperty)
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set ends [lmap end $ends {
    set pin [get_pins -quiet [lindex $end 0]]
    list {*}$end [expr {$pin eq "" ? -1e9 : [get_property $pin slack_max]}]
  }]
  foreach end $ends {
    lassign $end name hold setup
    set pin [get_pins -quiet $name]
    set count [expr {int(ceil(($margin - $hold) / 0.25))}]
    if {$count < 1} continue
    if {$pin eq "" || $count > 4 || $setup < 0.8 * $count + 0.1} {
      incr left
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      # A name left by an earlier run of the stage is skipped
      while {[[ord::get_db_block] findInst ${prefix}_$inserted] ne "NULL"} { incr inserted }
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name ${prefix}_$inserted -net_name ${prefix}_${inserted}_net
      incr inserted
      incr added
    }
  }
  puts "$prefix: [llength $ends] hold endpoints within the margin, $added delay cells ahead of them,\
    $left endpoints left"
}
