# The half registers of the broadcast word and the pool's channel selects
# are held at the middle of their half or quarter during global placement,
# because the placer pulls them to the SRAMs. Exclusive regions kept the
# placer from converging.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]

set anchor_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tag_tile" && [regexp {_(\d+)$} [$inst getName] -> position]} {
    lappend anchor_tiles [list $position $inst]
  }
}
set anchor_tiles [lmap entry [lsort -integer -index 0 $anchor_tiles] {lindex $entry 1}]
set core [$block getCoreArea]
set band_bottom [expr {[[[lindex $anchor_tiles 0] getBBox] yMax] + round($::env(FLOOR_TILE_HALO) * $dbu)}]
set band_bottom [expr {[$core yMin] + (($band_bottom - [$core yMin] + $row - 1) / $row) * $row}]

proc anchor {name first last width pattern} {
  global block dbu site row core band_bottom anchor_tiles
  set total 0
  for {set k $first} {$k <= $last} {incr k} {
    set box [[lindex $anchor_tiles $k] getBBox]
    incr total [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set centre [expr {$total / ($last - $first + 1)}]
  set left [expr {[$core xMin] + (($centre - round($width / 2 * $dbu) - [$core xMin]) / $site) * $site}]
  set right [expr {$left + round($width / 0.054) * $site}]
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend cells [list [$inst getName] $inst]
    }
  }
  set cells [lmap entry [lsort -index 0 $cells] {lindex $entry 1}]
  if {![llength $cells]} {
    error "anchor $name: no cell matches $pattern"
  }
  set x $left
  set y $band_bottom
  foreach inst $cells {
    set width_cell [[$inst getMaster] getWidth]
    if {$x + $width_cell > $right} {
      set x $left
      incr y $row
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::anchored $inst
    incr x [expr {$width_cell + $site}]
  }
  puts [format "anchor %-16s %4d cells in %.1f um from x %.1f um, %d rows" $name [llength $cells] \
    [expr {($right - $left) / double($dbu)}] [expr {$left / double($dbu)}] [expr {($y - $band_bottom) / $row + 1}]]
}

anchor west_broadcast 0 7 24.0 {^u_broadcast\.(west_word|west_op|u_west_gate)}
anchor east_broadcast 8 15 24.0 {^u_broadcast\.(east_word|east_op|u_east_gate)}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  anchor pool_$quarter [expr {4 * $quarter}] [expr {4 * $quarter + 3}] 8.0 \
    [format {^u_head\.u_pool\.g_quarter\\\[%d\\\]\.(channel|u_select_gate)} $quarter]
}
