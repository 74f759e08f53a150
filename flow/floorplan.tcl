# ============================================================================
# floorplan.tcl
# Pad ring and SRAM columns
# ============================================================================

# ORFS sources this file inside a procedure, so shared values are global
global block dbu core_lx site_width sram_height channel supply

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die     [$block getDieArea]
set die_ux  [expr {[$die xMax] / double($dbu)}]
set die_uy  [expr {[$die yMax] / double($dbu)}]

# ============================================================================
# Pad ring
# ============================================================================

# Pad of a top-level port, found through the net on its pin
proc pad_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { return [$inst getName] }
  }
  error "port $port has no pad"
}

proc port_pads {port} {
  set names {}
  foreach pin [list rmii_rxd\[[expr {2*$port}]\] rmii_rxd\[[expr {2*$port+1}]\] \
                    rmii_crs_dv\[$port\] rmii_rx_er\[$port\] rmii_tx_en\[$port\] \
                    rmii_txd\[[expr {2*$port}]\] rmii_txd\[[expr {2*$port+1}]\]] {
    lappend names [pad_of $pin]
  }
  return $names
}

# Supply pads by kind, in name order
foreach kind {Vdd Vss IOVdd IOVss} {
  set supply($kind) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_IOPad$kind"} { lappend supply($kind) [$inst getName] }
  }
  set supply($kind) [lsort -dictionary $supply($kind)]
}

proc take {kind} {
  global supply
  set name [lindex $supply($kind) 0]
  if {$name eq ""} { error "out of sg13g2_IOPad$kind pads" }
  set supply($kind) [lrange $supply($kind) 1 end]
  return $name
}

# Edge order: west to east on north and south, south to north on east and west.
# Instance names hold escaped brackets, so each is added as one list element.
set control_pads [lmap port {spi_sclk spi_cs_n spi_mosi spi_miso irq_n rst_n test_mode scan_en} {pad_of $port}]

set edge(IO_NORTH) [port_pads 0]
lappend edge(IO_NORTH) [take Vdd] {*}$control_pads [take Vss] {*}[port_pads 1]

set edge(IO_EAST) [list [take Vdd] {*}[port_pads 3] [take Vss] [take IOVss] [pad_of clk_rmii] \
  [take IOVdd] [take Vdd] {*}[port_pads 2] [take Vss]]
set edge(IO_SOUTH) [list [pad_of clk_core] [take Vdd] {*}[port_pads 5] [take Vss] [take IOVss] \
  [take IOVdd] {*}[port_pads 4] [take Vdd]]
set edge(IO_WEST) [list [take Vss] {*}[port_pads 6] [take IOVdd] [take IOVss] [take Vdd] \
  [take IOVss] [take IOVdd] {*}[port_pads 7] [take Vss]]

foreach kind {Vdd Vss IOVdd IOVss} {
  if {[llength $supply($kind)]} { error "sg13g2_IOPad$kind pads left unplaced: $supply($kind)" }
}

# Pad and corner sites
set pad_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]
set pad_depth  $::env(IO_LENGTH)
set pad_width  80.0

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $pad_offset

# Pads spread evenly along each edge, placed by their lower end.
# The core clock pad sits on the first south site beside the corner, because
# the board keeps its oscillator there.
set row_start [expr {$pad_offset + $pad_depth}]
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  set row_end [expr {($row in {IO_NORTH IO_SOUTH} ? $die_ux : $die_uy) - $row_start}]
  set names $edge($row)
  set start $row_start
  if {$row eq "IO_SOUTH"} {
    place_pad -row $row -location $start [lindex $names 0]
    set names [lrange $names 1 end]
    set start [expr {$start + $pad_width}]
  }
  set pitch [expr {($row_end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    place_pad -row $row -location [expr {round($start + $pitch * ($index + 0.5) - $pad_width / 2)}] $name
    incr index
  }
}

place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# Pad supplies
# The rules must stand before the abutment: connect_by_abutment names the
# ring's nets after them, and otherwise gives each ring a net of its own
# (IO_CORNER_NORTH_WEST_INST.vdd_RING), which no core wire joins (runs 013
# to 024, found on run 017 by scripts/ir_drop.py).
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]] \
  [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# ============================================================================
# SRAM columns
# ============================================================================

set spine            630.0
set channel          90.0
# Channel T takes its ways' 678 nets to the spine through its east mouth
# only, since Metal4 is blocked over the ways and Metal5 over them can be
# reached from their ends alone. At 90 um the mouth held about 364 tracks
# on Metal3 and Metal5 after the router's reserves, and the global route
# of run 015 stalled there at 2,890 overflow. At 210 um it holds about 850.
set channel_t        210.0
set back_to_back     30.0
set site_width       0.48

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set name [$inst getName]
  if {[regexp {u_bank\\?\[(\d)\\?\]} $name -> index]} {
    set sram(bank$index) $inst
  } elseif {[regexp {u_way\\?\[(\d)\\?\]} $name -> index]} {
    set sram(way$index) $inst
  } elseif {[regexp {u_qm\.} $name]} {
    set sram(link) $inst
  } else {
    error "macro $name is not a known SRAM"
  }
  set sram_height [expr {[$master getHeight] / double($dbu)}]
}

foreach key {bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 way0 way1 link} {
  if {![info exists sram($key)]} { error "no SRAM found for $key" }
}

set wide_width [expr {[[$sram(bank0) getMaster] getWidth] / double($dbu)}]
set pair_height   [expr {2 * $sram_height + $channel}]
set pair_t_height [expr {2 * $sram_height + $channel_t}]
set column_height [expr {2 * $pair_height + $pair_t_height + 2 * $back_to_back}]
set column_bottom [expr {$core_ly + ($core_uy - $core_ly - $column_height) / 2}]
# The east and west bands take what the columns and the spine leave
set band_east_west [expr {($core_ux - $core_lx - 2 * $wide_width - $spine) / 2}]
set west_x [expr {$core_lx + $band_east_west}]
set east_x [expr {$core_ux - $band_east_west - $wide_width}]

# Columns start on a site boundary, and heights keep the exact channel and
# back-to-back gaps on a 10 nm grid
proc place_sram {inst x y orient} {
  global core_lx site_width dbu
  set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
  set y [expr {round($y * 100.0) / 100.0}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Pairs face each other across their pin channel, upper R0 and lower MX
proc place_pair {upper lower x bottom gap} {
  global sram_height
  place_sram $lower $x $bottom MX
  place_sram $upper $x [expr {$bottom + $sram_height + $gap}] R0
}

set pair_step [expr {$pair_height + $back_to_back}]
set north_bottom [expr {$column_bottom + $pair_step + $pair_t_height + $back_to_back}]

place_pair $sram(bank2) $sram(bank3) $west_x $column_bottom $channel
place_pair $sram(way0)  $sram(way1)  $west_x [expr {$column_bottom + $pair_step}] $channel_t
place_pair $sram(bank0) $sram(bank1) $west_x $north_bottom $channel

place_pair $sram(bank6) $sram(bank7) $east_x $column_bottom $channel
place_pair $sram(bank4) $sram(bank5) $east_x $north_bottom $channel

# Link SRAM at the spine end of the free row, centred between pairs C and D
set row_low  [expr {$column_bottom + $pair_height}]
set row_high $north_bottom
place_sram $sram(link) $east_x [expr {($row_low + $row_high - $sram_height) / 2}] R0

