# ============================================================================
# scan_stitch.tcl
# Eight scan chains by clock domain and location
# ============================================================================

# ORFS sources this file inside a procedure, so shared values are global
global dbu chain_count row_pitch clock_source_of

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set chain_count 8
set row_pitch   40.0

proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "scan: no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return $inst }
  }
  error "scan: port $port has no pad"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# ============================================================================
# Clock domains
# ============================================================================

# A register's domain is the pad its clock comes from in functional mode.
# The trace passes clock gates, buffers and inverters, and takes the
# functional input (A0) of each clock mux.
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} { return $clock_source_of($net) }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { error "scan: clock net [$net getName] has no driver" }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_IOPadIn {
      set port [[[[$inst findITerm pad] getNet] getBTerms] getName]
      set source [list $port 0]
    }
    sg13g2_slgcp_* - sg13g2_lgcp_* {
      set source [clock_source [[$inst findITerm CLK] getNet]]
    }
    sg13g2_buf_* {
      set source [clock_source [[$inst findITerm A] getNet]]
    }
    sg13g2_inv_* {
      lassign [clock_source [[$inst findITerm A] getNet]] port inverted
      set source [list $port [expr {!$inverted}]]
    }
    sg13g2_mux2_* {
      set source [clock_source [[$inst findITerm A0] getNet]]
    }
    default {
      error "scan: clock net [$net getName] is driven by $master"
    }
  }
  set clock_source_of($net) $source
  return $source
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq?_[0-9]$} [[$inst getMaster] getName]]} { lappend flops $inst }
}

foreach inst $flops {
  set domain [join [clock_source [[$inst findITerm CLK] getNet]] :]
  lappend members($domain) $inst
}

# ============================================================================
# Chains per domain
# ============================================================================

# Each domain gets one chain, and each further chain goes to the domain
# whose chains are longest
set domains [lsort [array names members]]
foreach domain $domains { puts "scan: domain $domain holds [llength $members($domain)] flops" }
if {[llength $domains] > $chain_count} { error "scan: more domains than chains: $domains" }
set assigned 0
foreach domain $domains {
  set chains($domain) 1
  incr assigned
}
while {$assigned < $chain_count} {
  set longest ""
  foreach domain $domains {
    set length [expr {double([llength $members($domain)]) / $chains($domain)}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  incr chains($longest)
  incr assigned
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Recursive bisection along the longer side, in parts of near equal length
proc split_by_location {insts parts} {
  if {$parts == 1} { return [list $insts] }
  set xs {}
  set ys {}
  set points {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
    lappend points [list $x $y $inst]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  set first_parts [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first_parts / $parts))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                 [split_by_location [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

set groups {}
foreach domain $domains {
  foreach part [split_by_location $members($domain) $chains($domain)] {
    lappend groups [list $domain $part]
  }
}

# ============================================================================
# Scan ports
# ============================================================================

# Chain k enters on rmii_rxd[2k] and leaves on rmii_txd[2k], so each group
# takes the free port whose pads lie nearest to it
set free_ports {}
for {set k 0} {$k < $chain_count} {incr k} { lappend free_ports $k }

proc group_center {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set chain_of_group {}
foreach group $groups {
  lassign [group_center [lindex $group 1]] gx gy
  set best ""
  foreach k $free_ports {
    lassign [center [pad_of_port "rmii_rxd\[[expr {2 * $k}]\]"]] px py
    set distance [expr {abs($px - $gx) + abs($py - $gy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
  }
  lappend chain_of_group $best
  set free_ports [lsearch -all -inline -not -exact $free_ports $best]
}

# ============================================================================
# Order within a chain
# ============================================================================

# Flops are taken clock net by clock net, so that neighbours in a chain
# share a clock and the shift path needs little hold repair. The nets are
# walked in rows of 40 um in alternating directions, starting from the row
# nearest the scan-in pad, and the flops of one net in rows of 10 um. A
# synchronizer's first stage is taken just before its own second stage, the
# flop that its output drives, so that it feeds nothing but that stage and
# no chain ends on it.
# Second stage of a first stage: the flop whose D input its Q drives
proc second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [regexp {^sg13g2_sdfrbpq?_} [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc is_first_stage {inst} {
  return [regexp {\.stage1(\$[^.]*)?$} [$inst getName]]
}

# Serpentine order of {x y item} entries in rows of the given pitch
proc serpentine {entries pitch from_y forward} {
  set rows {}
  foreach entry $entries {
    lassign $entry x y item
    dict lappend rows [expr {int(floor($y / $pitch))}] [list $x $item]
  }
  set numbers [lsort -integer [dict keys $rows]]
  if {abs([lindex $numbers end] * $pitch - $from_y) < abs([lindex $numbers 0] * $pitch - $from_y)} {
    set numbers [lreverse $numbers]
  }
  set ordered {}
  foreach number $numbers {
    set row [lsort -real -index 0 [dict get $rows $number]]
    if {!$forward} { set row [lreverse $row] }
    foreach entry $row { lappend ordered [lindex $entry 1] }
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc order_chain {insts pad} {
  global row_pitch
  lassign [center $pad] px py
  set forward [expr {$px < 1500.0}]

  set clusters {}
  set first_stages {}
  foreach inst $insts {
    if {[is_first_stage $inst]} {
      dict set first_stages [second_stage $inst] $inst
      continue
    }
    dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
  }

  set centers {}
  dict for {net members} $clusters {
    lassign [group_center $members] cx cy
    lappend centers [list $cx $cy $net]
  }

  set ordered {}
  foreach net [serpentine $centers $row_pitch $py $forward] {
    set entries [lmap inst [dict get $clusters $net] {concat [center $inst] [list $inst]}]
    foreach inst [serpentine $entries 10.0 $py $forward] {
      set name [$inst getName]
      if {[dict exists $first_stages $name]} {
        lappend ordered [dict get $first_stages $name]
        dict unset first_stages $name
      }
      lappend ordered $inst
    }
  }

  # A first stage without its second stage in this chain goes first
  set ordered [concat [dict values $first_stages] $ordered]
  if {[is_first_stage [lindex $ordered end]]} {
    error "scan: chain ends on a synchronizer first stage"
  }
  return $ordered
}

# ============================================================================
# Stitching
# ============================================================================

proc pad_net {port pin} {
  set net [[[pad_of_port $port] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "scan: pad of $port has no net on $pin" }
  return $net
}

set test_mode [pad_net test_mode p2c]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]

foreach group $groups k $chain_of_group {
  lassign $group domain insts
  set in_port  "rmii_rxd\[[expr {2 * $k}]\]"
  set out_port "rmii_txd\[[expr {2 * $k}]\]"
  set chain [order_chain $insts [pad_of_port $in_port]]

  # Shift path
  set previous [pad_net $in_port p2c]
  foreach inst $chain {
    set scan_in [$inst findITerm SCD]
    if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
    $scan_in connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} { error "scan: [$inst getName] drives no net" }
  }

  # Scan-out mux ahead of the transmit pad
  set out_pad  [pad_of_port $out_port]
  set pad_in   [$out_pad findITerm c2p]
  set function [$pad_in getNet]
  set pad_side [odb::dbNet_create $block "scan_out_$k"]
  set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$k"]
  $pad_in disconnect
  $pad_in connect $pad_side
  [$mux findITerm A0] connect $function
  [$mux findITerm A1] connect $previous
  [$mux findITerm S]  connect $test_mode
  [$mux findITerm X]  connect $pad_side
  set function_driver [driver_of $function]
  if {$function_driver eq "NULL"} { error "scan: $out_port has no functional driver" }
  lassign [center [$function_driver getInst]] mx my
  $mux setLocation [expr {int($mx * $dbu)}] [expr {int($my * $dbu)}]
  $mux setPlacementStatus PLACED

  puts $report "chain $k [llength $chain] $domain $in_port $out_port"
  foreach inst $chain { puts $report [$inst getName] }
  puts "scan: chain $k in $domain, [llength $chain] flops, $in_port to $out_port"
}
close $report

foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} { error "scan: [$inst getName] left out of every chain" }
}
