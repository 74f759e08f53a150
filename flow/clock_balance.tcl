# ============================================================================
# clock_balance.tcl
# Delay ahead of early root gates
# ============================================================================

# The tree builder balances each gated net on its own, so a short branch to
# a spine unit reaches its registers up to 3 ns before a long branch to a
# far slice. Delay cells are added ahead of each early root gate, at the
# distribution point, until the mean arrival at its registers is within
# 0.1 ns of the latest branch of its clock. Long gaps take a delay gate and
# the last steps a small buffer.

set block [ord::get_db_block]
set long_delay   [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set short_delay  [[ord::get_db] findMaster sg13g2_buf_2]
set step_limit   24
set latest       [dict create]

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
set gates {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match "u_core.u_clk.*" $name] && [string match sg13g2_slgcp_* $master]} {
    set output GCLK
    set input  CLK
    set clock  [expr {[string match "*_rmii_gate.*" $name] ? "rmii" : "core"}]
  } elseif {$name eq "clock_free_root" || $name eq "rmii_free_root"} {
    set output X
    set input  A
    set clock  [expr {$name eq "rmii_free_root" ? "rmii" : "core"}]
  } else {
    continue
  }
  set sinks [clock_sinks [[$inst findITerm $output] getNet]]
  set mean  [mean_arrival $sinks]
  if {$mean eq ""} continue
  lappend gates [list $inst $input $clock $sinks]
  dict set latest $clock [expr {max([dict exists $latest $clock] ? [dict get $latest $clock] : 0.0, $mean)}]
  puts [format "clock balance: %-60s %s %.3f ns over %d sinks" $name $clock $mean [llength $sinks]]
}

# ============================================================================
# Delay chains
# ============================================================================

set added 0
foreach gate $gates {
  lassign $gate inst input clock sinks
  set target [dict get $latest $clock]
  set clock_pin [$inst findITerm $input]
  set steps 0
  while {$steps < $step_limit} {
    set mean [mean_arrival $sinks]
    set gap  [expr {$target - $mean}]
    if {$gap < 0.1} break

    # One delay cell between the gate's clock pin and its driver
    set net    [$clock_pin getNet]
    set name   "clock_balance_${added}"
    set cell   [odb::dbInst_create $block [expr {$gap > 0.5 ? $long_delay : $short_delay}] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $clock_pin disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $clock_pin connect $output
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    incr steps
    incr added
  }
  if {$steps} {
    puts [format "clock balance: %-60s %d delay cells, now %.3f ns against %.3f ns" \
      [$inst getName] $steps [mean_arrival $sinks] $target]
  }
}
puts "clock balance: $added delay cells added"
