# The top's registers must see the clock when the tiles' registers do,
# because the tile port budgets count from the tiles' mean arrival. The
# tiles' own tree latency comes from the routed tile's views. Offsets are
# read at the slow corner.
proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

proc tile_internal_latency {corner} {
  set channel [open [string map [list _slow. _$corner.] $::env(TILE_LATENCY)]]
  set latency [expr {[string trim [read $channel]] * 1e-12}]
  close $channel
  return $latency
}

# offset of the tile registers' mean arrival over the top registers', with
# both means, at the slow corner or the one named
proc clock_offset {{corner slow}} {
  set top_registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend top_registers [dict get $corners $corner]
  }
  set tile_pins {}
  foreach pin [get_pins u_tile_*/core_clk] {
    set vertex [lindex [$pin vertices] 0]
    lappend tile_pins [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
  }
  set tile_mean [expr {[mean $tile_pins] + [tile_internal_latency $corner]}]
  return [list [expr {$tile_mean - [mean $top_registers]}] $tile_mean [mean $top_registers]]
}

# The delay buffers of one side that may go: those fed by another delay
# buffer. The first of a chain ends the feed's long wire, and on the
# extraction its removal read 131 ps too fast, because the feed net's
# parasitics then had no node for the new load.
proc delay_buffers {side} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_delay_${side}_* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clock_delay_* [[$driver getInst] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Delay buffers at the trunk's root: whichever side is early gets one, or
# the late side loses one, until the offset changes sign. The last step
# stays only if it left the smaller offset. The estimate is a script that
# brings the parasitics up to date after each step.
proc balance_clock {estimate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_root [$block findInst clock_trunk_0_0]
  set root_box [$trunk_root getBBox]
  set location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]
  uplevel #0 $estimate
  lassign [clock_offset] offset tile_mean top_mean
  set direction [expr {$offset > 0 ? 1 : -1}]
  set previous $offset
  set last {}
  for {set round 0} {$round < 60} {incr round} {
    puts [format "clock balance %2d: tile registers %.1f ps, top registers %.1f ps, offset %.1f ps" \
      $round [expr {$tile_mean * 1e12}] [expr {$top_mean * 1e12}] [expr {$offset * 1e12}]]
    if {![catch {clock_offset fast} fast]} {
      puts [format "clock balance %2d: at the fast corner, offset %.1f ps" $round [expr {[lindex $fast 0] * 1e12}]]
    }
    if {$offset * $direction <= 0} {
      if {abs($offset) > abs($previous) && [llength $last]} {
        undo_step $last $location
        uplevel #0 $estimate
        lassign [clock_offset] offset tile_mean top_mean
        puts [format "clock balance: last step undone, offset %.1f ps" [expr {$offset * 1e12}]]
      }
      break
    }
    # tiles late: the trunk loses a delay, or the top gains one
    set late [expr {$direction > 0 ? "trunk" : "top"}]
    set early [expr {$direction > 0 ? "top" : "trunk"}]
    set removable [delay_buffers $late]
    if {[llength $removable]} {
      set name [lindex $removable end]
      set last [list insert $late $name]
      remove_delay $name
    } else {
      set name clock_delay_${early}_$round
      while {[$block findInst $name] ne "NULL"} {
        append name _
      }
      set last [list remove $early $name]
      if {![insert_delay $early $name $location]} {
        puts "clock balance: no delay can go in ahead of the $early side's branch at the trunk's root, offset left at [format %.1f [expr {$offset * 1e12}]] ps"
        break
      }
    }
    uplevel #0 $estimate
    set previous $offset
    lassign [clock_offset] offset tile_mean top_mean
  }
}

# One delay buffer ahead of the trunk's root, or ahead of the top's tree
# on the root's input net. After a legalization in the same session the
# resizer inserts and places it; elsewhere it is made in the database,
# because there the resizer's insert_buffer crashed (Opendp::pointOffMacro),
# and the stage's legalization places it.
proc insert_delay {side name location} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_root [$block findInst clock_trunk_0_0]
  set branch [[$trunk_root findITerm A] getNet]
  if {$side eq "top"} {
    set loads {}
    foreach iterm [$branch getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk_root} {
        lappend loads $iterm
      }
    }
  } else {
    set loads [list [$trunk_root findITerm A]]
  }
  if {![llength $loads]} {
    return 0
  }
  if {[info exists ::balance_legalized] && $::balance_legalized} {
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
    return 1
  }
  delay_ahead $name [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}] $loads
  global_connect
  return 1
}

# A CTS_DELAY_BUFFER made in the database at x, y (database units) ahead
# of the given pins, which all lie on one net; the stage's legalization
# places it.
proc delay_ahead {name x y loads} {
  set block [ord::get_db_block]
  set input [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

proc undo_step {step location} {
  lassign $step action side name
  if {$action eq "remove"} {
    remove_delay $name
  } else {
    insert_delay $side $name $location
  }
}

# a delay buffer out, its loads back on its input net
proc remove_delay {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The tiles' clock pins are brought up to the latest one: an early tile's
# gate gets delay buffers ahead of its clock pin, one a round, while it is
# more than 0.6 of a step early. The target stays the first round's latest
# pin, because chasing a pin that a buffer has just made latest walked all
# pins 60 ps later in eight rounds. On the routed layout the pins of tiles
# 4 to 7 came 33 to 95 ps after the others (top-route-3), where the
# placement estimate had them within 2 ps.
proc tile_pin_arrivals {corner} {
  # the latencies bring the arrivals up to date after netlist edits
  clock_offset $corner
  set arrivals {}
  for {set position 0} {$position < 16} {incr position} {
    set vertex [lindex [[get_pins u_tile_$position/core_clk] vertices] 0]
    lappend arrivals [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]
  }
  return $arrivals
}

proc trim_tiles {estimate} {
  set block [ord::get_db_block]
  set step [expr {$::env(CTS_TRIM_STEP) * 1e-12}]
  set target {}
  for {set round 0} {$round < 8} {incr round} {
    uplevel #0 $estimate
    set arrivals [tile_pin_arrivals slow]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    if {$target eq ""} {
      set target $latest
    }
    puts [format "clock trim %d: tile pins %.1f to %.1f ps at SS, spread %.1f ps" $round \
      [expr {$earliest * 1e12}] [expr {$latest * 1e12}] [expr {($latest - $earliest) * 1e12}]]
    set fast [tile_pin_arrivals fast]
    puts [format "clock trim %d: spread %.1f ps at FF" $round \
      [expr {([tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]) * 1e12}]]
    set trimmed 0
    for {set position 0} {$position < 16} {incr position} {
      if {$target - [lindex $arrivals $position] < 0.6 * $step} {
        continue
      }
      set gate [$block findInst "u_tile_gates.tiles\\\[$position\\\].u_gate.u_icg"]
      delay_ahead clock_trim_${position}_$round {*}[$gate getLocation] [list [$gate findITerm CLK]]
      incr trimmed
    }
    if {!$trimmed} {
      break
    }
    global_connect
    puts "clock trim $round: $trimmed tile gates delayed"
  }
}
