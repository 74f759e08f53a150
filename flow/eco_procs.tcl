# ============================================================================
# eco_procs.tcl
# Procedures of the ECO stage's sessions (eco.tcl, eco_antenna.tcl)
# ============================================================================
# One extraction with the platform's rules, read back into each corner by
# name. In run 016 the extraction annotated with both corners loaded saw
# only six failing setup endpoints where the hand-off view's SPEF, read
# into the slow corner alone, gave -10.52 ns.
#
# The extraction writes every wire of its session again as trees of long
# paths, and drops the router's patches (all 149,002 of them on the
# route stage's database that run 017 took over).
# The input is therefore extracted in a session of its own, so that the
# kept wires reach the router as it wrote them.
proc annotate_routed {stem {odb ""}} {
  set spef $::env(RESULTS_DIR)/$stem.spef
  file delete $spef
  if {$odb eq ""} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  } else {
    set script $::env(OBJECTS_DIR)/$stem.tcl
    set channel [open $script w]
    puts $channel [list read_db $odb]
    puts $channel [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
    puts $channel [list write_spef $spef]
    close $channel
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  }
  if {![file exists $spef]} { error "eco: no parasitics extracted" }
  foreach corner $::env(CORNERS) {
    set copy [scaled_spef $spef $corner]
    read_spef -corner $corner $copy
    file delete $copy
  }
  file delete $spef
}

# The kit's extraction rules are nominal. Sign-off times the slow corner
# with 12% more wire capacitance and the fast corner with 12% less, the
# spread of the kit's other rule sets, by the SPEF's capacitance unit; so
# does this stage. Read with the nominal unit at both corners, run 028's
# routed database showed -0.33 ns here where sign-off found -0.917 ns on
# the same wires.
set ::cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

proc scaled_spef {spef corner} {
  if {![dict exists $::cap_scale $corner]} { error "eco: no capacitance scale for corner $corner" }
  set channel [open $spef r]
  set text [read $channel]
  close $channel
  set unit "*C_UNIT [dict get $::cap_scale $corner] PF"
  if {[string first "*C_UNIT 1 PF" $text] < 0} { error "eco: $spef has no capacitance unit of 1 pF" }
  regsub {\*C_UNIT 1 PF} $text $unit text
  set copy [file rootname $spef]_$corner.spef
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# Violators are counted from the checks' reports, since the count of
# fanout violations crashed the timer in run 017
proc violator_count {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}

proc report_figures {stem} {
  puts "eco: $stem, corners $::env(CORNERS)"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  foreach check {-max_slew -max_capacitance -max_fanout} {
    puts "eco: $stem [string range $check 1 end] violators [violator_count $check]"
  }
  puts "eco: $stem at [expr {[clock seconds] - $::stage_start}] s"
}

# Net signature: the places and cells of the pins it joins, so that a net
# on a resized cell counts as changed too
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[$inst getLocation]:[[$inst getMaster] getName]"
  }
  return $places
}

# The router reads a kept wire path by path, and it misreads two kinds
# of path that the extraction writes, though not the one-segment paths
# of its own output. It ends a segment where the next point turns, but
# looks ahead only at plain points, so a turn into a point with an
# extension (mostly at SRAM pins) reads as one diagonal segment, on which
# it stops (DRT-1010). And it takes the layer after each via from the
# first layer of the path, so a path that turns back through a via layer
# runs on the wrong layer in its reading. Run 017's database, written
# after its extraction, had 63,670 such nets, 1,509 of them with a
# diagonal, and the router's own check found 2,427 shorts in a box of
# 160 x 120 um at bank 3's pins, and none once the paths were split.
# This walk follows the router's reading and names the first fault of a
# wire.
proc misread_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set opcode [$decoder next]
  set turned 0
  lassign {-1 -1 -1 -1} end_x end_y next_x next_y
  while {$opcode != 12} {
    if {$turned} {
      lassign [list 1 $end_x $end_y] has_begin begin_x begin_y
    } else {
      lassign {0 -1 -1} has_begin begin_x begin_y
    }
    lassign {0 0 -1 -1 0} has_end turned end_x end_y path_done
    while {!$path_done} {
      switch -- $opcode {
        0 - 1 - 2 - 3 {
          set path_layer [$decoder getLayer]
          set layer $path_layer
          set wrong_layer 0
        }
        4 - 5 {
          if {$opcode == 4} {
            lassign [$decoder getPoint] x y
          } else {
            lassign [$decoder getPoint_ext] x y
          }
          if {$has_begin} {
            lassign [list 1 $x $y] has_end end_x end_y
            if {$wrong_layer} {
              return "layer [$read_layer getName] for [$layer getName] at $begin_x $begin_y"
            }
          } else {
            lassign [list 1 $x $y] has_begin begin_x begin_y
          }
        }
        6 - 7 {
          if {$opcode == 6} {
            set via [$decoder getVia]
          } else {
            set via [$decoder getTechVia]
          }
          set top [$via getTopLayer]
          set bottom [$via getBottomLayer]
          set layer [expr {$layer eq $top ? $bottom : $top}]
          set read_layer [expr {$path_layer eq $top ? $bottom : $top}]
          set wrong_layer [expr {$read_layer ne $layer}]
          if {!$has_begin} {
            lassign [list 1 $next_x $next_y] has_begin begin_x begin_y
          }
        }
      }
      set opcode [$decoder next]
      if {$opcode == 4 && $has_end} {
        lassign [$decoder getPoint] x y
        set turned [expr {($begin_x == $end_x) != ($end_x == $x)}]
      }
      if {$opcode <= 3 || $opcode == 6 || $opcode == 7 || $opcode == 12 || $turned} {
        if {$has_end} {
          lassign [list $end_x $end_y] next_x next_y
        } else {
          lassign [list $begin_x $begin_y] next_x next_y
        }
        set path_done 1
      }
    }
    if {$has_end && $begin_x != $end_x && $begin_y != $end_y} {
      return "diagonal $begin_x $begin_y $end_x $end_y"
    }
  }
  return {}
}

# A wire is written again with a path of its own after every such turn
# and every via that the router would misread; the shapes stay as they
# were. The GDS stream-out draws a path's corner as a mitre, so where the
# last leg was shorter than half the wire width it left a notch. Run 017
# had 21 such legs, and one of them, 70 nm long into an SRAM pin after a
# Metal2 jog, broke M2.a and M2.b. A path of its own for the leg avoids
# that too.
proc rewrite_for_router {wire} {

  # Every opcode is read first, since the encoder starts the wire anew.
  # A wire with an opcode that the router does not write is left alone.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set opcodes {}
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 { lappend opcodes [list path [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend opcodes [list junction [$decoder getJunctionValue] [$decoder getWireType] [$decoder getLayer]] }
      2 { lappend opcodes [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend opcodes [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend opcodes [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend opcodes [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend opcodes [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 {
        # Patch offsets come from the wire data, as the decoder's rectangle
        # query takes output arguments that Tcl cannot pass
        set index [$decoder getJunctionId]
        set offsets {}
        for {set i $index} {$i < $index + 4} {incr i} {
          lappend offsets [$wire getData $i]
        }
        lappend opcodes [list rect {*}$offsets]
      }
      9 { lappend opcodes [list iterm [$decoder getITerm]] }
      10 { lappend opcodes [list bterm [$decoder getBTerm]] }
      default { return 0 }
    }
  }

  # Junctions name points by their place in the wire, which the new
  # paths shift, so every old id is mapped to its new one
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set junction {}
  set run {}
  set splits 0
  foreach op $opcodes {
    set rest [lassign $op kind]
    switch -- $kind {
      path {
        lassign $rest layer type
        $encoder newPath $layer $type
        set path_layer $layer
        set run {}
      }
      short {
        lassign $rest target layer type
        $encoder newPathShort [dict get $ids $target] $layer $type
        set path_layer $layer
        set run {}
      }
      junction {
        set junction $rest
      }
      point {
        lassign $rest id x y ext
        if {[llength $junction]} {
          lassign $junction target type layer
          set path_layer $layer
          set new_id [dict get $ids $target]
          if {$ext eq ""} {
            $encoder newPath $new_id $type
          } else {
            $encoder newPathExt $new_id $ext $type
          }
          dict set ids $id $new_id
          set run [list [list $x $y $new_id]]
          set junction {}
          continue
        }
        if {$ext ne "" && [llength $run] >= 2} {
          lassign [lindex $run end-1] x0 y0
          lassign [lindex $run end] x1 y1 corner_id
          if {($x0 == $x1) != ($x1 == $x)} {
            $encoder newPath $corner_id $type
            set run [list [lindex $run end]]
            incr splits
          }
        }
        if {$ext eq ""} {
          set new_id [$encoder addPoint $x $y]
        } else {
          set new_id [$encoder addPoint $x $y $ext]
        }
        dict set ids $id $new_id
        lappend run [list $x $y $new_id]
      }
      via - tech_via {
        lassign $rest id via
        if {$kind eq "via"} {
          set new_id [$encoder addVia $via]
        } else {
          set new_id [$encoder addTechVia $via]
        }
        dict set ids $id $new_id
        lassign [lindex $run end] x y
        set run [list [list $x $y $new_id]]
        set top [$via getTopLayer]
        set bottom [$via getBottomLayer]
        set layer [expr {$layer eq $top ? $bottom : $top}]
        if {$layer ne [expr {$path_layer eq $top ? $bottom : $top}]} {
          $encoder newPath $new_id $type
          set path_layer $layer
          incr splits
        }
      }
      rect { $encoder addRect {*}$rest }
      iterm { $encoder addITerm {*}$rest }
      bterm { $encoder addBTerm {*}$rest }
    }
  }
  $encoder end
  return $splits
}

proc rewrite_misread_wires {} {
  set rewritten 0
  set left {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [misread_wire $wire] eq ""} continue
    rewrite_for_router $wire
    if {[misread_wire $wire] eq ""} {
      incr rewritten
    } else {
      lappend left $net
    }
  }
  return [list $rewritten $left]
}
