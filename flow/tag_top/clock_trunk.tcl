set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]

# Each tile's clock gate stands in the north band right above the tile's
# clock pin, and is sized up, because it drives the tile's whole tree.
# Its clock pin is taken off the clock net until the tree is built, so
# that the tile gates get a balanced trunk of their own afterwards.
set tile_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tag_tile"} {
    continue
  }
  regexp {_(\d+)$} [$inst getName] -> position
  set gate [$block findInst "u_tile_gates.tiles\\\[$position\\\].u_gate.u_icg"]
  if {$gate eq "NULL"} {
    error "no clock gate for [$inst getName]"
  }
  set pin [[$inst findITerm core_clk] getBBox]
  set x [expr {[$pin xCenter] - [[$gate getMaster] getWidth] / 2}]
  set y [expr {[[$inst getBBox] yMax] + round($::env(FLOOR_TILE_HALO) * $dbu) + $row_height}]
  $gate swapMaster [[ord::get_db] findMaster $::env(CTS_TILE_GATE)]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  lappend tile_gates [list $position $gate]
}
set tile_gates [lmap entry [lsort -integer -index 0 $tile_gates] {lindex $entry 1}]
puts "clock trunk: [llength $tile_gates] tile gates held off the tree"

# The SRAMs' clock pins are hung on the trunk after the tree, because on
# the tree builder's own macro tree they were clocked after the registers
# that drive them, and their inputs need 50 ps of hold.
set ::held_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    [$inst findITerm clk] disconnect
    lappend ::held_srams $inst
  }
}
puts "clock trunk: [llength $::held_srams] SRAM clock pins held off the tree"
