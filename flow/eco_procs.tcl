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

# ============================================================================
# Wires of the tree's trunk nets across a detailed route
# ============================================================================

# Run 029's first ECO detailed route left 9 trunk nets open without a
# violation. It rerouted part of each net inside one region and dropped
# the segment that leaves that region (129.76 um of Metal4 on
# spi_trunk_5_net). Their wires are taken before every detailed route, and
# a net left in pieces gets back the old segments and vias that join it,
# or is routed again.

# Segments {layer x1 y1 x2 y2 ruled} and vias {via tech x y ruled} of a
# wire, by name and in database units, where ruled is 1 on a path of the
# net's non-default rule
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set last {}
  set layer ""
  set ruled 0
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        # A junction's path starts at the point it names, which the
        # decoder gives as the next point
        set layer [$decoder getLayer]
        set ruled 0
        set last {}
      }
      4 - 5 {
        if {$opcode == 4} {
          lassign [$decoder getPoint] x y
        } else {
          lassign [$decoder getPoint_ext] x y
        }
        if {[llength $last]} {
          lassign $last x0 y0
          if {$x0 != $x || $y0 != $y} {
            lappend segments [list [$layer getName] $x0 $y0 $x $y $ruled]
          }
        }
        set last [list $x $y]
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[llength $last]} {
          lappend vias [list [$via getName] [expr {$opcode == 7}] {*}$last $ruled]
        }
        set top [$via getTopLayer]
        set bottom [$via getBottomLayer]
        set layer [expr {$layer eq $top ? $bottom : $top}]
      }
      11 { set ruled 1 }
    }
  }
  return [list $segments $vias]
}

proc ndr_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set snapshot [$net getName] [wire_segments $wire]
  }
  return $snapshot
}

# Whether the segment from a to b on one line is covered by the union of
# the given intervals
proc interval_covered {a b intervals} {
  set reach $a
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval lo hi
    if {$lo > $reach} break
    if {$hi > $reach} { set reach $hi }
  }
  return [expr {$reach >= $b}]
}

# The segments and vias of a snapshot that a net's wire now lacks
proc ndr_missing {old wire} {
  lassign [wire_segments $wire] segments vias
  set lines [dict create]
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    if {$x1 == $x2} {
      dict lappend lines "$layer x $x1" [lsort -integer [list $y1 $y2]]
    } else {
      dict lappend lines "$layer y $y1" [lsort -integer [list $x1 $x2]]
    }
  }
  set have_via [dict create]
  foreach via $vias {
    dict set have_via [lrange $via 0 3] 1
  }
  lassign $old old_segments old_vias
  set missing {}
  foreach segment $old_segments {
    lassign $segment layer x1 y1 x2 y2
    if {$x1 == $x2} {
      set key "$layer x $x1"
      lassign [lsort -integer [list $y1 $y2]] a b
    } else {
      set key "$layer y $y1"
      lassign [lsort -integer [list $x1 $x2]] a b
    }
    set intervals [expr {[dict exists $lines $key] ? [dict get $lines $key] : {}}]
    if {![interval_covered $a $b $intervals]} {
      lappend missing [list segment {*}$segment]
    }
  }
  foreach via $old_vias {
    if {![dict exists $have_via [lrange $via 0 3]]} {
      lappend missing [list via {*}$via]
    }
  }
  return $missing
}

# Pieces of a net's wire: the number of groups that its segments, vias
# and pins fall into, where items touch on a common layer (centre lines
# within half the rule's width; a pin by its box, from Metal1 or its via)
proc wire_items {segments vias} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set items {}
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2
    lappend items [list [list $layer] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
      [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
  }
  foreach via $vias {
    lassign $via name is_tech x y
    set object [expr {$is_tech ? [$tech findVia $name] : [$block findVia $name]}]
    lappend items [list [list [[$object getBottomLayer] getName] [[$object getTopLayer] getName]] $x $y $x $y]
  }
  return $items
}

proc wire_pieces {net items} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set all [concat $pins $items]
  set count [llength $all]
  for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
  proc ::wire_find {array_name i} {
    upvar 1 $array_name parent
    while {$parent($i) != $i} { set i $parent($i) }
    return $i
  }
  set slack 200
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $all $i] layers_i ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $all $j] layers_j bx0 by0 bx1 by1
      set common 0
      foreach layer $layers_i {
        if {$layer in $layers_j} { set common 1 }
      }
      if {!$common} continue
      if {$ax0 > $bx1 + $slack || $bx0 > $ax1 + $slack} continue
      if {$ay0 > $by1 + $slack || $by0 > $ay1 + $slack} continue
      set ri [wire_find parent $i]
      set rj [wire_find parent $j]
      if {$ri != $rj} { set parent($ri) $rj }
    }
  }
  set roots {}
  for {set i 0} {$i < [llength $pins]} {incr i} {
    lappend roots [wire_find parent $i]
  }
  return [llength [lsort -unique $roots]]
}

proc missing_items {list} {
  set segments {}
  set vias {}
  foreach item $list {
    if {[lindex $item 0] eq "segment"} {
      lappend segments [lrange $item 1 end]
    } else {
      lappend vias [lrange $item 1 end]
    }
  }
  return [wire_items $segments $vias]
}

# A net that the route left in pieces gets back, from its snapshot, the
# segments and vias that join two pieces, one at a time, until it is
# whole; a net still in pieces stops the stage
proc ndr_restore {snapshot} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set restored 0
  set nets {}
  set broken {}
  dict for {name old} $snapshot {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    lassign [wire_segments $wire] segments vias
    set items [wire_items $segments $vias]
    set pieces [wire_pieces $net $items]
    if {$pieces == 1} continue
    set missing [ndr_missing $old $wire]
    set chosen {}
    set progress 1
    # Single items first, then pairs (a segment and its via)
    while {$pieces > 1 && $progress} {
      set progress 0
      foreach item $missing {
        if {$item in $chosen} continue
        set trial [missing_items [list $item]]
        set fewer [wire_pieces $net [concat $items $trial]]
        if {$fewer < $pieces} {
          lappend chosen $item
          set items [concat $items $trial]
          set pieces $fewer
          set progress 1
        }
      }
      if {$progress || $pieces == 1} continue
      foreach a $missing {
        if {$progress} break
        if {$a in $chosen} continue
        foreach b $missing {
          if {$b eq $a || $b in $chosen} continue
          set trial [missing_items [list $a $b]]
          set fewer [wire_pieces $net [concat $items $trial]]
          if {$fewer < $pieces} {
            lappend chosen $a $b
            set items [concat $items $trial]
            set pieces $fewer
            set progress 1
            break
          }
        }
      }
    }
    if {$pieces > 1} {
      puts "eco: $name stays in $pieces pieces with its old segments and vias"
      lappend broken $name
      continue
    }
    set ndr [$net getNonDefaultRule]
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach item $chosen {
      if {[lindex $item 0] eq "segment"} {
        lassign $item kind layer_name x1 y1 x2 y2 ruled
        set layer [$tech findLayer $layer_name]
      } else {
        lassign $item kind via_name is_tech x1 y1 ruled
        set via [expr {$is_tech ? [$tech findVia $via_name] : [$block findVia $via_name]}]
        set layer [$via getBottomLayer]
      }
      set rule [expr {$ruled && $ndr ne "NULL" ? [$ndr getLayerRule $layer] : "NULL"}]
      if {$rule eq "NULL"} {
        $encoder newPath $layer ROUTED
      } else {
        $encoder newPath $layer ROUTED $rule
      }
      $encoder addPoint $x1 $y1
      if {$kind eq "segment"} {
        $encoder addPoint $x2 $y2
      } elseif {$is_tech} {
        $encoder addTechVia $via
      } else {
        $encoder addVia $via
      }
      incr restored
      puts "eco: $name: $item written back"
    }
    $encoder end
    lappend nets $name
  }
  # Nets routed anew have no wire in the snapshot and are only checked
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [dict exists $snapshot [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend broken [$net getName]
      continue
    }
    lassign [wire_segments $wire] segments vias
    if {[wire_pieces $net [wire_items $segments $vias]] > 1} {
      lappend broken [$net getName]
    }
  }
  puts "eco: $restored segments and vias of [llength $nets] non-default-rule nets written back: [lsort $nets]"
  return [list $nets $broken]
}

# Non-default-rule nets in pieces or without a wire
proc ndr_broken {} {
  set broken {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend broken [$net getName]
      continue
    }
    lassign [wire_segments $wire] segments vias
    if {[wire_pieces $net [wire_items $segments $vias]] > 1} {
      lappend broken [$net getName]
    }
  }
  return $broken
}

# A detailed route, after which each non-default-rule net that the route
# left in pieces loses its wire and is routed again from its guides, two
# rounds at most. The router drops the same segments of a kept wire on
# every route, written back or not, while the nets that it routed anew
# in run 031 came out whole, and a written-back segment that ended beside
# the router's new wire of its net left an M2.b notch. A net still in
# pieces after that gets back the old segments and vias that join it.
proc route_keeping_trunks {route_args} {
  set snapshot [ndr_snapshot]
  detailed_route {*}$route_args
  for {set round 1} {$round <= 2} {incr round} {
    set broken [ndr_broken]
    puts "eco: trunk round $round: [llength $broken] non-default-rule nets in pieces routed again: [lsort $broken]"
    if {![llength $broken]} return
    foreach name $broken {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route {*}$route_args
  }

  # A net still in pieces is reported and the stage goes on, so that the
  # sign-off run measures the rest of the layout
  lassign [ndr_restore $snapshot] restored broken
  if {[llength $broken]} {
    puts "eco: WARNING non-default-rule nets in pieces after the rounds: [lsort $broken]"
  }
}

# ============================================================================
# SRAM pins
# ============================================================================

# Nets into the SRAMs route round the SRAM columns with many vias, and
# the design-rule repair, which plans on the pins' Steiner tree, leaves
# them whole (run 029: net21022, 2,165 um of wire and 46 vias on a box of
# 864 um, 0.98 ns of slew at bank 0's A_BIST_ADDR[3]). An SRAM input over
# the target slew therefore gets a buffer of its own just outside the
# SRAM's edge at that pin, and an SRAM output over its capacitance limit
# a buffer for all of its loads.
proc sram_edge_location {iterm inst} {
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap 4000
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# SRAM inputs over the slew target at slow, and SRAM outputs over their
# capacitance limit, from the check's report
# SRAM outputs are held to 56 fF in the routed stages, 8 fF under the
# Liberty limit of 64 fF. Run 037's sign-off read bank 2's A_DOUT[25] at
# 66.14 fF at slow after the antenna stage's last diode round and route,
# which no repair follows; the margin leaves room for them. Outputs over
# it are buffered by sram_pin_buffers and repair_design.
proc sram_output_margin {} {
  set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
  if {![llength $srams]} { error "eco: no SRAM found" }
  set outputs [get_pins -of_objects $srams -filter "direction == output"]
  if {![llength $outputs]} { error "eco: no SRAM output found" }
  set_max_capacitance 0.056 $outputs
  puts "eco: [llength $outputs] SRAM outputs held to 56 fF"
}

proc sram_pin_misses {slew_target} {
  set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
  if {![llength $srams]} { error "eco: no SRAM found" }

  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set over_cap [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      dict set over_cap [string map {\\ ""} $name] 1
    }
  }

  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $srams] {
    set name [string map {\\ ""} [get_full_name $pin]]
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      if {[get_nets -quiet -of_objects $pin] eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $slew_target} { lappend inputs [list $pin $name $slew] }
    } elseif {$direction eq "output" && [dict exists $over_cap $name]} {
      lappend outputs [list $pin $name]
    }
  }
  return [list $inputs $outputs]
}

proc sram_pin_buffers {slew_target prefix} {
  set buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
  lassign [sram_pin_misses $slew_target] inputs outputs

  set added 0
  foreach item [concat $inputs $outputs] {
    lassign $item pin name
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco: no pin $name in the database" }
    set inst [$iterm getInst]
    set location [sram_edge_location $iterm $inst]
    # The buffer is moved by the database, since insert_buffer with a
    # location stopped in the legalizer's query (signal 8 in
    # pointOffMacro); the stage's legalization then places it
    if {[llength $item] == 3} {
      insert_buffer -buffer_cell $buffer -load_pins $pin \
        -buffer_name ${prefix}_$added -net_name ${prefix}_${added}_net
      puts "eco: $name slew [format %.3f [lindex $item 2]] ns: buffer ${prefix}_$added at $location"
    } else {
      set net [get_nets -of_objects $pin]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      insert_buffer -buffer_cell $buffer -load_pins $loads \
        -buffer_name ${prefix}_$added -net_name ${prefix}_${added}_net
      puts "eco: $name over its capacitance limit: buffer ${prefix}_$added at $location for [llength $loads] loads"
    }
    # insert_buffer appends a number to the name that it is given: the
    # buffer is found on the SRAM pin's net
    set new NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[string match ${prefix}_${added}* [[$other getInst] getName]]} { set new [$other getInst] }
    }
    if {$new eq "NULL"} { error "eco: buffer ${prefix}_$added not found beside $name" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign $location x y
    $new setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $new setPlacementStatus PLACED
    incr added
  }
  puts "eco: [llength $inputs] SRAM inputs over $slew_target ns and [llength $outputs] SRAM outputs over\
    their capacitance limit buffered"
}

# ============================================================================
# Detours of the rerouted nets
# ============================================================================

proc wire_length {wire} {
  set length 0
  foreach segment [lindex [wire_segments $wire] 0] {
    lassign $segment layer x1 y1 x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  return $guides
}

# Guide length of each rerouted net against its routed length before
# the stage; the longest detours are listed
proc report_detours {old_lengths} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows {}
  set total_guide 0.0
  set total_old 0.0
  dict for {name old} $old_lengths {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set old [expr {double($old) / $dbu}]
    set length 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      set length [expr {$length + double(max($dx, $dy) - min($dx, $dy)) / $dbu}]
    }
    set total_guide [expr {$total_guide + $length}]
    set total_old [expr {$total_old + $old}]
    if {$length > 1.5 * $old && $length - $old > 100.0} {
      lappend rows [list $name [format %.0f $old] [format %.0f $length]]
    }
  }
  puts "eco: [dict size $old_lengths] rerouted nets, guides [format %.0f $total_guide] um against\
    [format %.0f $total_old] um of wire before; [llength $rows] nets longer by half and 100 um or more"
  foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 19] {
    puts "eco: detour [lindex $row 0] from [lindex $row 1] um to [lindex $row 2] um of guides"
  }
}

# ============================================================================
# Legalization and route of the changed nets
# ============================================================================

# Only new and resized cells move: every other placed cell is locked
# around the legalizer and placed again after it, and the cells in fixed
# are set FIRM. Only nets whose pins changed are routed again.
proc legalize_and_route {cells_before nets_before fixed route_args} {
  set tech [ord::get_db_tech]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne "[$inst getLocation]:[[$inst getMaster] getName]"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  puts "eco: [llength $locked] cells locked"

  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $fixed {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
  check_placement

  # Nets whose pins changed, moved or changed cell lose their wires and
  # are routed again
  set changed {}
  dict for {name pins} [net_signatures] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    lappend changed $name
  }

  set block [ord::get_db_block]
  set rerouted 0
  set old_lengths [dict create]
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    dict set old_lengths $name [wire_length $wire]
    odb::dbWire_destroy $wire
    incr rerouted
  }
  puts "eco: [llength $changed] nets changed, $rerouted of their wires removed"

  # A kept wire that cannot be written again loses its wire too, and the
  # router routes it again on its guides
  lassign [rewrite_misread_wires] rewritten left
  foreach net $left {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $rewritten kept wires written again for the router, [llength $left] removed"

  set old_guides [dict create]
  foreach name [dict keys $old_lengths] {
    dict set old_guides $name [guide_list [$block findNet $name]]
  }

  # A net that the repair made takes the old guides of the nets that its
  # pins were on. In run 031 the new net29766 (1,301 um of half-perimeter)
  # was routed on 4,954 um round the SRAM columns and gave 4.5 ns of slew.
  set old_net_of [dict create]
  dict for {name pins} $nets_before {
    foreach pin $pins {
      dict set old_net_of [lindex [split $pin @] 0] $name
    }
  }
  foreach name $changed {
    if {[dict exists $nets_before $name]} continue
    set parents {}
    foreach iterm [[$block findNet $name] getITerms] {
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $old_net_of $key]} { lappend parents [dict get $old_net_of $key] }
    }
    set guides {}
    foreach parent [lsort -unique $parents] {
      if {[dict exists $old_guides $parent]} { lappend guides {*}[dict get $old_guides $parent] }
    }
    if {[llength $guides]} { dict set old_guides $name [lsort -unique $guides] }
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 15
  puts "eco: global route done at [expr {[clock seconds] - $::stage_start}] s"
  report_detours $old_lengths

  # The incremental route took some changed nets on long detours (run 028's
  # database: u_core.u_cls.held_set0[9], 671 um of wire before, got 2,736 um
  # of guides wandering 550 um east). Each net that had a wire keeps its
  # old guides beside the new ones, so that the router can take its old
  # path again.
  set kept {}
  dict for {name guides} $old_guides {
    set net [$block findNet $name]
    set have [dict create]
    foreach guide [guide_list $net] {
      dict set have $guide 1
    }
    foreach guide $guides {
      if {[dict exists $have $guide]} continue
      lassign $guide layer via_layer x1 y1 x2 y2 term
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      set copy [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0]
      $copy setIsConnectedToTerm $term
      lappend kept $copy
    }
  }
  puts "eco: [llength $kept] old guides of [dict size $old_guides] rerouted nets kept beside their new ones"

  # Every detailed route of the stage keeps the trunk nets whole, since
  # run 029's first one left 9 of them open without a violation
  route_keeping_trunks $route_args
  puts "eco: detailed route done at [expr {[clock seconds] - $::stage_start}] s"

  # The old guides go once the route is done. A second round resumed from
  # a checkpoint that kept them stopped in the resizer's tree from the
  # global routes, on a net whose guides joined one of its pins (RSZ-0074).
  foreach guide $kept {
    odb::dbGuide_destroy $guide
  }
}

# ============================================================================
# Repair round on a routed database
# ============================================================================

# One round of design-rule, SRAM pin, setup and hold repair on the
# extraction that the caller has read, and the incremental route of the
# nets that changed. Setup is repaired with a margin of 0.1 ns, since in
# run 031 (r029e) a round that repaired setup to 0 on its estimates read
# -0.16 ns once routed. Returns 0 where nothing is left to repair.
proc repair_round {label prefix fixed route_args} {
  report_figures ${label}_before
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set sram_misses [llength [concat {*}[sram_pin_misses 0.52]]]
  if {$setup >= 0 && $hold >= 0 && $sram_misses == 0} {
    puts "eco: $label not needed: setup and hold met, no SRAM pin over its limits"
    return 0
  }

  set nets_before [net_signatures]
  set cells_before [cell_places]
  global_route -start_incremental -allow_congestion -congestion_iterations 15
  est::set_parasitics_src placement
  set diode_held [hold_diode_fanout]
  repair_design_helper
  foreach net $diode_held {
    $net setDoNotTouch 0
  }
  sram_pin_buffers 0.52 ${prefix}_sram
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  hold_delay_cells $::env(HOLD_SLACK_MARGIN) ${prefix}_hold
  puts "eco: $label repair done at [expr {[clock seconds] - $::stage_start}] s"
  legalize_and_route $cells_before $nets_before $fixed $route_args
  return 1
}

# ============================================================================
# Nets over the fanout limit by their diodes
# ============================================================================

# Antenna diodes count as loads in the timer's fanout check, and the
# sign-off command leaves them out of it. A net whose loads other than
# diodes are within the limit of 8, and that has no pin over the slew or
# capacitance limit, is held from the design-rule repair: unheld, run
# 028's ECO buffered 96 such nets and setup went from -0.92 to -2.14 ns.
proc hold_diode_fanout {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set rule_report [sta::redirect_string_end]
  set rule_nets [dict create]
  foreach line [split $rule_report "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $pin_name]]
    if {![llength $pin]} continue
    dict set rule_nets [string map {\\ ""} [get_full_name [get_nets -of_objects $pin]]] 1
  }
  puts "eco: [dict size $rule_nets] nets with a pin over the slew or capacitance limit"

  set diode_held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {[dict exists $rule_nets [string map {\\ ""} [$net getName]]]} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      } else {
        incr loads
      }
    }
    if {$diodes && $loads <= 8 && $loads + $diodes > 8} {
      $net setDoNotTouch 1
      lappend diode_held $net
    }
  }
  puts "eco: [llength $diode_held] nets over the fanout limit only by their diodes held from the design-rule repair"
  return $diode_held
}

# Delay cells ahead of the shift-mode hold and removal endpoints that the
# repair leaves. On run 033's global route the repair stopped with
# RSZ-0064 and no buffer inserted at -1.348 ns on a chain head's scan input
# (u_core.u_spi.clock_count[6], fed from rmii_rxd[0]), and on run 035's at
# -1.168 ns on the reset pins that take rst_n from its pad in test mode
# (u_spi.spi_req_toggle, u_free_reset.stage1). Three kinds of endpoint
# take them: SCD pins, which scan_en holds unselected outside shift; reset
# pins, whose rst_n paths keep the bound of one core period that the
# session sets; and registers fed straight from an input pad, whose
# functional paths have a whole clk_rmii period or a bound of 8.7 ns, of
# which the pad and its cells take about 2 ns. A delay cell gives about
# 0.3 ns at fast and 0.65 ns at slow. Up to four rounds add one cell for
# every 0.65 ns missed, at most eight to an endpoint, where the shift setup
# slack covers 0.8 ns for each. Every other endpoint that misses is
# counted and left.
proc scan_hold_delay_cells {margin prefix} {
  set cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
  set inserted 0
  set added 0
  set given [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      set start [get_full_name [get_property $path startpoint]]
      lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                      [expr {[get_ports -quiet $start] ne ""}]]
    }
    set ends [lmap end $ends {
      set pin [get_pins -quiet [lindex $end 0]]
      list {*}$end [expr {$pin eq "" ? -1e9 : [get_property $pin slack_max]}]
    }]
    set left 0
    set round_added 0
    foreach end $ends {
      lassign $end name hold from_port setup
      set pin [get_pins -quiet $name]
      set kind [expr {$pin eq "" ? "" : [get_property $pin lib_pin_name]}]
      set allowed [expr {$kind in {SCD RESET_B} || ($kind ne "" && $from_port)}]
      set before [expr {[dict exists $given $name] ? [dict get $given $name] : 0}]

      # Sized for the slow corner's gain, so that a miss there is not
      # overshot; a miss at fast takes the next round
      set count [expr {min(int(ceil(($margin - $hold) / 0.65)), 8 - $before)}]
      if {!$allowed || $count < 1 || $setup < 0.8 * $count + 0.1} {
        incr left
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        while {[[ord::get_db_block] findInst ${prefix}_$inserted] ne "NULL"} { incr inserted }
        insert_buffer -buffer_cell $cell -load_pins $pin \
          -buffer_name ${prefix}_$inserted -net_name ${prefix}_${inserted}_net
        incr inserted
      }
      dict set given $name [expr {$before + $count}]
      incr round_added $count
    }
    incr added $round_added
    puts "$prefix round $round: [llength $ends] hold endpoints within the margin,\
      $round_added delay cells ahead of them, $left endpoints left"
    if {$round_added == 0} break
  }
  puts "$prefix: $added delay cells in all"
}
