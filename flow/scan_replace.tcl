# ============================================================================
# scan_replace.tcl
# Scan flops and test-enabled clock gates
# ============================================================================

# Runs after the floorplan and before the power grid, because cells created
# once the grid exists are not connected to it by the later stages.

set block [ord::get_db_block]
set db    [ord::get_db]

# Core-side net of an input pad, found from its port
proc pad_input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "scan: no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} continue
    set net [[$inst findITerm p2c] getNet]
    if {$net eq "NULL"} { error "scan: pad of $port drives no net" }
    return $net
  }
  error "scan: port $port has no input pad"
}

set scan_enable [pad_input_net scan_en]

# ============================================================================
# Master swap
# ============================================================================

# odb swaps masters only between cells with equal pin lists, so each cell is
# rebuilt under its own name and the extra scan pins are connected by name
proc replace_master {inst master connections} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set new   [odb::dbInst_create $block $master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set target [$new findITerm $pin]
    if {$target eq "NULL"} { error "scan: $pin of $name has no match in [$master getName]" }
    $target connect $net
  }
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  if {[$inst isPlaced]} {
    $new setOrient [$inst getOrient]
    $new setLocation {*}[$inst getLocation]
    $new setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $new rename $name
}

set scan_gate [$db findMaster sg13g2_slgcp_1]

set flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbpq?_[0-9]$} $master]} { lappend flops $inst }
  if {$master eq "sg13g2_lgcp_1"} { lappend gates $inst }
}

# Scan input stays open until the chains are stitched after placement
foreach inst $flops {
  set master [$db findMaster [regsub {^sg13g2_d} [[$inst getMaster] getName] sg13g2_sd]]
  replace_master $inst $master [list SCE $scan_enable]
}

# Leaf gates open on scan enable, so that every register shifts
foreach inst $gates {
  replace_master $inst $scan_gate [list SCE $scan_enable]
}

# Gates written in the RTL must already take scan enable
set other_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[[$inst findITerm SCE] getNet] ne $scan_enable} { incr other_gates }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dll* $master]} {
    error "scan: register [$inst getName] ($master) has no scan equivalent here"
  }
}

puts "scan: [llength $flops] flops and [llength $gates] leaf gates replaced"
puts "scan: $other_gates clock gates take their test enable from another net"
