set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]

proc trunk_buffer {name x y input} {
  global block buffer_master dbu
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# root of the clock, behind the port buffer if there is one
set root [[$block findBTerm core_clk] getNet]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$root getITerms]] == 1} {
    set root [[[$iterm getInst] findITerm Y] getNet]
  }
}

# The trunk is a binary tree over the sixteen tile gates, each buffer
# midway between its two branches, so that every gate sees the same wire
# and the same number of stages. A feed of repeaters brings the clock
# from the west edge to the tree's root at the centre.
set gate_x [lmap gate $tile_gates {expr {([[$gate getBBox] xMin] + [[$gate getBBox] xMax]) / 2.0 / $dbu}}]
set trunk_y [expr {[[[lindex $tile_gates 0] getBBox] yMin] / double($dbu) + 2 * 0.27}]
set level [lmap x $gate_x {list $x {}}]
set depth 0
while {[llength $level] > 1} {
  set parents {}
  foreach {left right} $level {
    lappend parents [list [expr {([lindex $left 0] + [lindex $right 0]) / 2}] [list $left $right]]
  }
  set level $parents
  incr depth
}
set port_x [expr {[[[$block findBTerm core_clk] getBBox] xMax] / double($dbu) + 2}]
set centre [lindex $level 0 0]
set feed $root
set repeaters [expr {int(ceil(($centre - $port_x) / $::env(CTS_FEED_STEP)))}]
for {set step 1} {$step < $repeaters} {incr step} {
  set feed [trunk_buffer clock_feed_$step [expr {$port_x + ($centre - $port_x) * $step / $repeaters}] $trunk_y $feed]
}

# A branch longer than the feed's step gets repeaters along it, the same
# number on both branches of a level, so that the trunk's delay rests on
# cells rather than on wire: unrepeated, the centre's two 227 um branches
# took 144 ps on the placement estimate and 258 ps on the routed one
# (top-route-2), which left the tiles 228 ps late after global routing.
proc repeated {input x0 x1 name} {
  global trunk_y
  set segments [expr {int(ceil(abs($x1 - $x0) / $::env(CTS_FEED_STEP)))}]
  for {set step 1} {$step < $segments} {incr step} {
    set input [trunk_buffer ${name}_r$step [expr {$x0 + ($x1 - $x0) * $step / $segments}] $trunk_y $input]
  }
  return $input
}

proc build_trunk {node input depth index parent_x} {
  global trunk_y tile_gates
  lassign $node x children
  set input [repeated $input $parent_x $x clock_trunk_${depth}_$index]
  set net [trunk_buffer clock_trunk_${depth}_$index $x $trunk_y $input]
  if {$depth == $::trunk_depth} {
    foreach position [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
      [[lindex $tile_gates $position] findITerm CLK] connect $net
    }
    return
  }
  set child 0
  foreach branch $children {
    build_trunk $branch $net [expr {$depth + 1}] [expr {2 * $index + $child}] $x
    incr child
  }
}
set ::trunk_depth [expr {$depth - 1}]
build_trunk [lindex $level 0] $feed 0 0 $centre

# Each SRAM hangs on the trunk net of the tile gate nearest its clock pin,
# behind a buffer of its own: on the net directly, the SRAM's pin and wire
# clocked tiles 7 and 8 42 ps after the others (top-route-2). The buffer
# stands at the SRAM pin's x, or beside that net's driver with
# CTS_SRAM_BUFFER_AT = driver; at the pin's x, the net's wire to it
# clocked tiles 6 and 7 95 ps late after routing (top-route-3).
set count 0
foreach sram $::held_srams {
  set pin [[$sram findITerm clk] getBBox]
  set nearest {}
  foreach gate $tile_gates {
    set distance [expr {abs([$pin xCenter] - ([[$gate getBBox] xMin] + [[$gate getBBox] xMax]) / 2)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $gate]
    }
  }
  set net [[[lindex $nearest 1] findITerm CLK] getNet]
  if {[info exists ::env(CTS_SRAM_BUFFER_AT)] && $::env(CTS_SRAM_BUFFER_AT) eq "driver"} {
    set x [expr {[[[[$net getFirstOutput] getInst] getBBox] xMax] / double($dbu)}]
  } else {
    set x [expr {[$pin xCenter] / double($dbu)}]
  }
  set driver [trunk_buffer clock_sram_$count $x $trunk_y $net]
  [$sram findITerm clk] connect $driver
  puts "clock trunk: [$sram getName] behind clock_sram_$count on [$net getName], beside [[lindex $nearest 1] getName]"
  incr count
}

# The top's own tree hangs on the end of the feed too, so that only the
# branches below the centre differ between the top and the tiles.
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst getName] ne "clock_feed_1"} {
    $iterm disconnect
    $iterm connect $feed
  }
}
global_connect
puts "clock trunk: feed of [expr {$repeaters - 1}] repeaters, tree of $depth levels over [llength $tile_gates] gates"

# The trunk's nets are routed at twice the width and spacing from M4 up:
# at the default rule, half of a centre branch's 58 fF was coupling to its
# neighbours and its resistance was 5.6 kOhm (top-route-3), so that the
# stage from the trunk's root to its next repeaters took 149 ps.
if {$::env(CTS_TRUNK_NDR)} {
  set tech [[ord::get_db] getTech]
  set widths {}
  set spacings {}
  foreach name {M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name trunk -width $widths -spacing $spacings
  set rule [$block findNonDefaultRule trunk]
  set ruled 0
  foreach inst [$block getInsts] {
    if {[regexp {^clock_(feed|trunk|sram)_} [$inst getName]]} {
      [[$inst findITerm Y] getNet] setNonDefaultRule $rule
      incr ruled
    }
  }
  puts "clock trunk: $ruled nets at twice the width and spacing ($widths; $spacings)"
}

# The top's registers must see the clock when the tiles' registers do
# (clock_offset.tcl), first on the placement estimate here, and again on
# the routed estimate after global routing.
detailed_placement
set ::env(FLOW_TREE_BUILT) 1
load_constraints
set_wire_rc -clock -layer M5
source flow/tag_top/clock_offset.tcl
set ::balance_legalized 1
balance_clock {estimate_parasitics -placement}
