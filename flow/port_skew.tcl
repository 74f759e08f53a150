# ============================================================================
# port_skew.tcl
# Late clock branches of a clock's port registers, on the routed database
# ============================================================================

# The tree is balanced on the placement estimate (clock_trunk.tcl). On run
# 028's routed database three RMII capture registers of port 7, on the one
# branch that reaches the west edge, met clk_rmii 0.64 ns after the mean of
# its 57 port registers at the slow corner, where the next latest was
# 0.23 ns after it; the specification holds them within 0.6 ns. That
# branch starts on an sg13g2_buf_1, which the trunk script puts in for the
# delay of a root gate, and the stages below it are sg13g2_buf_16. The
# procedure finds each port register later than the mean by more than the
# margin, walks up its clock path for as long as every register below a
# buffer is such a late port register, and resizes the weak buffers on that
# path to the branch's own cell. Early registers are only reported.

# Clock pins (STA) of the registers of the clock that capture from the
# input ports or launch to the output ports
proc port_register_clock_pins {clock inputs outputs} {
  set cells [dict create]
  foreach pin [concat [get_fanout -flat -endpoints_only -from $inputs] \
                      [get_fanin -flat -startpoints_only -to $outputs]] {
    if {[$pin is_top_level_port]} continue
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  foreach name [dict keys $cells] {
    set clock_pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $name]/CLK"]
    if {![llength $clock_pin]} continue
    set clocks [lmap c [get_property $clock_pin clocks] { get_name $c }]
    if {$clock ni $clocks} continue
    lappend pins $clock_pin
  }
  return $pins
}

# Register clock pins (odb) below an instance of the clock tree, through
# buffers only; a gate, mux or other cell below it counts as a register
proc clock_tree_sinks {inst} {
  set sinks {}
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} { return $sinks }
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
      lappend sinks {*}[clock_tree_sinks $load]
    } else {
      lappend sinks [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

set ::port_skew_dry_run 0

proc late_port_branches {clock inputs outputs margin branch_cell} {
  set pins [port_register_clock_pins $clock $inputs $outputs]
  if {![llength $pins]} { error "port skew: no port registers of $clock" }
  set latency [dict create]
  foreach pin $pins {
    # The late arrival is the slow corner's under the late derate, which
    # stretches the spread by 5% over the underated one that the
    # specification bounds, so the margin errs on the safe side
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} { error "port skew: no arrival at [get_full_name $pin]" }
    dict set latency [get_full_name $pin] $arrival
  }
  set values [dict values $latency]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set late {}
  dict for {name arrival} $latency {
    if {$arrival - $mean > $margin} { lappend late [string map {\\ ""} $name] }
    if {$mean - $arrival > $margin} {
      puts "port skew: $clock $name early by [format %.3f [expr {$mean - $arrival}]] ns (not repaired)"
    }
  }
  puts "port skew: $clock [llength $pins] port registers, mean [format %.3f $mean] ns,\
    latest [format %.3f [tcl::mathfunc::max {*}$values]] ns, [llength $late] later than the mean by over $margin ns"

  set block [ord::get_db_block]
  set resized {}
  foreach name $late {
    set iterm [sta::sta_to_db_pin [get_pins [string map {\[ \\\[ \] \\\]} $name]]]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set below [clock_tree_sinks $driver]
      set others 0
      foreach sink $below {
        if {$sink ni $late} { incr others }
      }
      if {$others} break
      set master [[$driver getMaster] getName]
      if {$master in {sg13g2_buf_1 sg13g2_buf_2} && [$driver getName] ni $resized} {
        puts "port skew: [$driver getName] $master to $branch_cell, above [llength $below] late registers"
        if {!$::port_skew_dry_run} {
          $driver swapMaster [[ord::get_db] findMaster $branch_cell]
          # The trunk script's cells are FIRM, which the legalizer leaves
          # where they are; the caller sets it again after legalization
          $driver setPlacementStatus PLACED
        }
        lappend resized [$driver getName]
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "port skew: $clock [llength $resized] buffers resized"
  return $resized
}
