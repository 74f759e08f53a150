# ============================================================================
# clock_balance.tcl
# Clock fanout limit and branch arrivals
# ============================================================================

# The branches are balanced on the placement estimate in clock_trunk.tcl,
# so their mean arrivals are only written to the log.

set block [ord::get_db_block]

# ============================================================================
# Fanout limit
# ============================================================================

# The tree builder hangs up to 16 sinks on the root buffer of a small net,
# and the kit's fanout limit is 8. Each such buffer is copied beside its
# sinks, with the same input, and the sinks are shared out in order of
# position, at most eight to a buffer.
set copies 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]] }
  }
  if {[llength $sinks] <= 8} continue
  set sinks [lsort -integer -index 1 $sinks]
  set input [[$inst findITerm A] getNet]
  for {set first 8} {$first < [llength $sinks]} {incr first 8} {
    set group [lrange $sinks $first [expr {$first + 7}]]
    set copy  [odb::dbInst_create $block [$inst getMaster] "clock_fanout_$copies"]
    set net   [odb::dbNet_create $block "clock_fanout_${copies}_net"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock balance: $copies buffer copies for the fanout limit of 8"

# ============================================================================
# Branch measurement
# ============================================================================

# The flow leaves test_mode and scan_en free, and their data arrival at
# the clock muxes and gates would count as clock arrival, so both are held
# low while the branches are measured
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Register and macro clock pins below a net, through buffers, inverters and
# clock gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
          [string match sg13g2_dlygate* $master]} {
        set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {$pin eq "CLK" || $pin eq "A_CLK"} {
        lappend sinks "[$inst getName]/$pin"
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$sum / $count}]
}

# ============================================================================
# Branch arrivals
# ============================================================================

# Root gates by the clock that feeds them: the RMII gates sit on the RMII
# clock, the others on the core clock. The buffers of the free registers
# count as roots of their clocks.
set earliest [dict create]
set latest   [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "u_core.u_clk.*" $name] && [string match sg13g2_slgcp_* $master]} {
    set output GCLK
    set clock  [expr {[string match "*_rmii_gate.*" $name] ? "rmii" : "core"}]
  } elseif {[regexp {^(clock|rmii)_free_root_[0-9]+$} $name]} {
    set output X
    set clock  [expr {[string match rmii_* $name] ? "rmii" : "core"}]
  } else {
    continue
  }
  set sinks [clock_sinks [[$inst findITerm $output] getNet]]
  set mean  [mean_arrival $sinks]
  if {$mean eq ""} continue
  dict set earliest $clock [expr {min([dict exists $earliest $clock] ? [dict get $earliest $clock] : $mean, $mean)}]
  dict set latest   $clock [expr {max([dict exists $latest $clock] ? [dict get $latest $clock] : $mean, $mean)}]
  puts [format "clock balance: %-60s %s %.3f ns over %d sinks" $name $clock $mean [llength $sinks]]
}

dict for {clock mean} $latest {
  puts [format "clock balance: %s branches from %.3f to %.3f ns" $clock [dict get $earliest $clock] $mean]
}

unset_case_analysis [get_ports {test_mode scan_en}]
