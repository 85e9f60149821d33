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

proc build_trunk {node input depth index} {
  global trunk_y tile_gates
  lassign $node x children
  set net [trunk_buffer clock_trunk_${depth}_$index $x $trunk_y $input]
  if {$depth == $::trunk_depth} {
    foreach position [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
      [[lindex $tile_gates $position] findITerm CLK] connect $net
    }
    return
  }
  set child 0
  foreach branch $children {
    build_trunk $branch $net [expr {$depth + 1}] [expr {2 * $index + $child}]
    incr child
  }
}
set ::trunk_depth [expr {$depth - 1}]
build_trunk [lindex $level 0] $feed 0 0

# each SRAM on the trunk net of the tile gate nearest its clock pin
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
  [$sram findITerm clk] connect $net
  puts "clock trunk: [$sram getName] on [$net getName], beside [[lindex $nearest 1] getName]"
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

# The top's registers must see the clock when the tiles' registers do,
# because the tile port budgets count from the tiles' mean arrival. The
# tiles' own tree latency comes from the routed tile's views.
set channel [open $::env(TILE_LATENCY)]
set tile_internal [expr {[string trim [read $channel]] * 1e-12}]
close $channel

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

proc clock_offset {tile_internal} {
  set top_registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend top_registers [dict get $corners slow]
  }
  set tile_pins {}
  foreach pin [get_pins u_tile_*/core_clk] {
    set vertex [lindex [$pin vertices] 0]
    lappend tile_pins [dict get [::clock_arrival::at_vertex $vertex rise] core_clk slow]
  }
  return [list [expr {[mean $tile_pins] + $tile_internal - [mean $top_registers]}] [mean $tile_pins] [mean $top_registers]]
}

# Delay buffers go in at the centre ahead of whichever side is early,
# until the offset changes sign. The last one stays only if it left the
# smaller offset.
set trunk_root [$block findInst clock_trunk_0_0]
set root_box [$trunk_root getBBox]
set location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
detailed_placement
set ::env(FLOW_TREE_BUILT) 1
load_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
lassign [clock_offset $tile_internal] offset tile_mean top_mean
set direction [expr {$offset > 0 ? 1 : -1}]
set inserted {}
for {set round 0} {$round < 60} {incr round} {
  puts [format "clock balance %2d: tile pins %.1f ps, tile registers %.1f ps, top registers %.1f ps, offset %.1f ps" \
    $round [expr {$tile_mean * 1e12}] [expr {($tile_mean + $tile_internal) * 1e12}] [expr {$top_mean * 1e12}] [expr {$offset * 1e12}]]
  if {$offset * $direction <= 0} {
    if {abs($offset) > abs($previous) && [llength $inserted]} {
      remove_buffers [get_cells [lindex $inserted end]]
      estimate_parasitics -placement
      lassign [clock_offset $tile_internal] offset tile_mean top_mean
      puts [format "clock balance: last delay taken out, offset %.1f ps" [expr {$offset * 1e12}]]
    }
    break
  }
  set branch [[$trunk_root findITerm A] getNet]
  if {$direction > 0} {
    set loads {}
    foreach iterm [$branch getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_root} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set name clock_delay_top_$round
  } else {
    set loads [list [get_pins [$trunk_root getName]/A]]
    set name clock_delay_trunk_$round
  }
  if {![llength $loads]} {
    error "clock balance: nothing to delay at the centre"
  }
  set buffer [insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $loads -location $location -buffer_name $name -net_name ${name}_net]
  lappend inserted [get_full_name $buffer]
  estimate_parasitics -placement
  set previous $offset
  lassign [clock_offset $tile_internal] offset tile_mean top_mean
}
