# ============================================================================
# ir_drop.tcl
# Cell power and static drop of the core rails
# ============================================================================

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Cell power at the typical corner
# ============================================================================

if {$::env(IR_STEP) eq "power"} {
  set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set kit_io       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
  set kit_sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

  read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $kit_io/sg13g2_io_typ_1p2V_3p3V_25C.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    read_liberty $kit_sram/${macro}_typ_1p20V_25C.lib
  }

  set ::clock_tree_built 1
  read_sdc $::env(IR_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(IR_SPEF)
  read_saif -scope chachani_tb/dut $::env(IR_SAIF)

  # Pins by the origin of their activity
  set origins [dict create]
  foreach pin [get_pins *] {
    if {[get_property $pin direction] ne "internal"} {
      dict incr origins [lindex [get_property $pin activity] 2]
    }
  }
  puts "ORIGINS $origins"

  # Pads draw their current from the pad ring, not from the core grid
  set output [open $::env(IR_POWER_FILE) w]
  set core 0.0
  set pads 0.0
  foreach cell [get_cells *] {
    set watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
    set inst  [sta::sta_to_db_inst $cell]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      set pads [expr {$pads + $watts}]
    } elseif {$watts > 0.0} {
      puts $output "[$inst getName] $watts"
      set core [expr {$core + $watts}]
    }
  }
  close $output
  puts "POWER core $core pads $pads"
  exit
}

# ============================================================================
# Feed points at the core supply pads
# ============================================================================

# Outer edge of a rail's ring, taken as its widest long shapes on the two
# top layers, since the straps of the inner ring reach out to the outer
# one. The stubs that join the pad ring are wider but short.
proc ring_of {net} {
  global dbu
  set boxes {}
  set widest 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} continue
      if {max([$box getDX], [$box getDY]) < 1000 * $dbu} continue
      lappend boxes $box
      set widest [expr {max($widest, min([$box getDX], [$box getDY]))}]
    }
  }
  set ring {}
  foreach box $boxes {
    if {min([$box getDX], [$box getDY]) < $widest} continue
    if {$ring eq {}} {
      set ring [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $ring x0 y0 x1 y1
    set ring [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                   [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  return $ring
}

set die [$block getDieArea]
set volts $::env(IR_VOLTS)
set rails {VDD {sg13g2_IOPadVdd vdd} VSS {sg13g2_IOPadVss vss}}

# Landing stubs of a rail: its top-layer shapes that reach beyond its ring
# into the pad rows, where they join the supply bus that runs through
# every pad cell by abutment
proc stubs_of {net ring} {
  global dbu
  lassign $ring x0 y0 x1 y1
  set stubs {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} continue
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} continue
      if {max([$box getDX], [$box getDY]) > 200 * $dbu} continue
      lappend stubs [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [expr {min([$box getDX], [$box getDY])}]]
    }
  }
  return $stubs
}

# A supply pad feeds its rail through the pad ring's bus, which the rail's
# straps join at their stubs: the pad whose supply pin is on the rail
# feeds it at the two stubs nearest to it along its edge, within
# STUB_REACH um. The bus between pad and stub is left out (about 0.02 ohm
# over 100 um of its four layers, estimate). A pad off the rail, or with
# no stub within reach, is reported, and its feed point is put on the
# rail's ring where the ring faces it, so that the grid can still be
# judged.
set stub_reach 400.0
dict for {rail pad_kind} $rails {
  lassign $pad_kind master pin_name
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    puts "RAIL $rail missing"
    dict unset rails $rail
    continue
  }

  set ring [ring_of $net]
  lassign $ring ring_x0 ring_y0 ring_x1 ring_y1
  set stubs [stubs_of $net $ring]
  set sources [file join $::env(IR_WORK) $rail.sources]
  set output [open $sources w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set pad [$inst getBBox]
    set x [expr {([$pad xMin] + [$pad xMax]) / 2}]
    set y [expr {([$pad yMin] + [$pad yMax]) / 2}]
    set width [expr {min([$pad getDX], [$pad getDY])}]

    # The pad's edge of the die
    set edges [list [expr {[$pad xMin] - [$die xMin]}] west [expr {[$die xMax] - [$pad xMax]}] east \
                    [expr {[$pad yMin] - [$die yMin]}] south [expr {[$die yMax] - [$pad yMax]}] north]
    set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    set along [expr {$edge in {west east} ? 1 : 0}]

    # Stubs in the pad's row, by distance along the edge
    set near {}
    foreach stub $stubs {
      set stub_edges [list [expr {[lindex $stub 0] - [$die xMin]}] west [expr {[$die xMax] - [lindex $stub 0]}] east \
                           [expr {[lindex $stub 1] - [$die yMin]}] south [expr {[$die yMax] - [lindex $stub 1]}] north]
      if {[lindex [lsort -real -stride 2 -index 0 $stub_edges] 1] ne $edge} continue
      set distance [expr {abs([lindex $stub $along] - [lindex [list $x $y] $along])}]
      if {$distance <= $stub_reach * $dbu} { lappend near [list $distance {*}$stub] }
    }
    set near [lrange [lsort -real -index 0 $near] 0 1]

    set pin_net [[$inst findITerm $pin_name] getNet]
    set on [expr {$pin_net eq "NULL" ? "none" : [$pin_net getName]}]
    if {$on eq $rail && [llength $near]} {
      set state joined
      set feeds [lmap stub $near { lrange $stub 1 3 }]
    } else {
      set state [expr {$on eq $rail ? "far" : "apart"}]
      switch $edge {
        west  { set x [$pad xMin] }
        east  { set x [$pad xMax] }
        south { set y [$pad yMin] }
        north { set y [$pad yMax] }
      }
      set feeds [list [list [expr {min(max($x, $ring_x0), $ring_x1)}] [expr {min(max($y, $ring_y0), $ring_y1)}] $width]]
    }
    lassign [lindex $feeds 0] feed_x feed_y
    puts "PAD $rail [$inst getName] $edge $state $on [expr {$feed_x / double($dbu)}] [expr {$feed_y / double($dbu)}]"
    foreach stub $near {
      puts [format "STUB %s %s %.1f um from the pad" $rail [$inst getName] [expr {[lindex $stub 0] / double($dbu)}]]
    }
    foreach feed $feeds {
      lassign $feed feed_x feed_y size
      puts $output "[expr {$feed_x / double($dbu)}],[expr {$feed_y / double($dbu)}],[expr {$size / double($dbu)}],[expr {$rail eq "VDD" ? $volts : 0.0}]"
    }
  }
  close $output
  dict set rails $rail $sources
}

# ============================================================================
# Kit resistances
# ============================================================================

# The layer resistances held in the database differ from the kit's (Metal1
# has ten times its sheet resistance, the vias a tenth of theirs), so the
# grid takes the kit's LEF values again
set tech [ord::get_db_tech]
set lef [open $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer NULL
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^END\s} $line]} {
    set layer NULL
  } elseif {$layer ne "NULL" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
    puts "RESISTANCE [$layer getName] $ohms"
  }
}
close $lef

# ============================================================================
# Instance power
# ============================================================================

# No Liberty is read in this session, so the grid analysis takes its cell
# currents from these figures alone and leaves the pads out
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

set scale $::env(IR_SCALE)
set input [open $::env(IR_POWER_FILE)]
set total 0.0
set count 0
while {[gets $input line] >= 0} {
  set split [string last " " $line]
  set name  [string range $line 0 [expr {$split - 1}]]
  set watts [string range $line [expr {$split + 1}] end]
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
  set total [expr {$total + $watts * $scale}]
  incr count
}
close $input
puts "SCALED $count instances $total W"

# ============================================================================
# Static drop
# ============================================================================

dict for {rail sources} $rails {
  puts "ANALYSE $rail"
  analyze_power_grid -net $rail -vsrc $sources \
    -voltage_file [file join $::env(IR_WORK) $rail.voltage.csv]
  puts "DONE $rail"
}
