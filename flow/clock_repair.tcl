# Clock repairs on the routed layout's extraction, ahead of the timing
# repair of the route ECO (route_eco.tcl). Both work at the slow corner
# and edit the database; the stage's legalization places the new cells.

# A clock buffer of the given master made at x, y (database units) ahead
# of the given pins, which all lie on one net.
proc clock_buffer_ahead {name master x y loads} {
  set block [ord::get_db_block]
  set input [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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

proc clock_unique_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# centre of a box, database units: an instance's, or an iterm's pin
# shapes, which for a macro is the pin on its edge, not the macro's middle
# (top-route-5 put the east SRAM's leaf buffer at the macro's centre, and
# legalization moved it 37 um from the pin)
proc clock_box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# centre of the iterms' pins, database units
proc clock_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [clock_box_centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $iterms]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]]
}

proc clock_next_size {master} {
  if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    return ""
  }
  foreach {larger name} {4 BUFx8 8 BUFx12 12 BUFx16f 16 BUFx24} {
    if {$size == $larger} {
      return ${name}_ASAP7_75t_$vt
    }
  }
  return ""
}

# Clock nets whose register clock pins see more than CLOCK_LEAF_SLEW (ps,
# at the slow corner) are mended by their layout. With "size", a net at
# most 30% over, or with its sinks next to the driver, gets a larger
# driver; that keeps the net's extracted parasitics. With "split", sinks
# are grouped along x into spans of at most CLOCK_LEAF_SPAN um, and each
# group gets its own CLOCK_LEAF_BUFFER at its centre on the net, a stage
# more for those registers, whose new nets have no parasitics until
# routed. In top-route-3 such leaves ran along rows of registers in the
# bands, 8 to 20 sinks over 100 to 200 um, with up to 222 ps at TT (the
# limit is 60 ps there).
proc repair_clock_leaves {mode} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit $::env(CLOCK_LEAF_SLEW)
  set span [expr {round($::env(CLOCK_LEAF_SPAN) * $dbu)}]
  set worst [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $worst [$net getName]] || [dict get $worst [$net getName]] < $slew} {
      dict set worst [$net getName] $slew
    }
  }
  set added 0
  set sized 0
  foreach name [lsort [dict keys $worst]] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "clock leaves: $name has no driver, left"
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list {*}[clock_box_centre [$iterm getBBox]] $iterm]
      }
    }
    set groups {}
    set group {}
    foreach sink [lsort -integer -index 0 $sinks] {
      lassign $sink x y iterm
      if {[llength $group]} {
        set xs [lmap entry $group {lindex $entry 0}]
        set ys [concat [lmap entry $group {lindex $entry 1}] $y]
        if {$x - [lindex $xs 0] > $span || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $sink
    }
    lappend groups $group
    set master [[$driver getInst] getMaster]
    lassign [clock_centre [lmap entry [lindex $groups 0] {lindex $entry 2}]] cx cy
    lassign [clock_box_centre [[$driver getInst] getBBox]] dx dy
    set near [expr {abs($cx - $dx) + abs($cy - $dy) <= $span / 2}]
    set larger [clock_next_size [$master getName]]
    set mild [expr {[dict get $worst $name] <= 1.3 * $limit && $larger ne ""}]
    if {$mode eq "size" && !$mild && !([llength $groups] == 1 && $near)} {
      continue
    }
    if {$mode eq "size" || ([llength $groups] == 1 && $near)} {
      if {$larger eq ""} {
        puts [format "clock leaves: %s (%.1f ps) has its sinks beside a driver that can't grow, left" $name [dict get $worst $name]]
        continue
      }
      replace_cell [get_cells [[$driver getInst] getName]] [lindex [get_lib_cells */$larger] 0]
      incr sized
      puts [format "clock leaves: %s (%.1f ps, %d sinks) driver %s to %s" $name [dict get $worst $name] [llength $sinks] [[$driver getInst] getName] $larger]
      continue
    }
    foreach group $groups {
      set loads [lmap entry $group {lindex $entry 2}]
      clock_buffer_ahead [clock_unique_name clock_leaf] $::env(CLOCK_LEAF_BUFFER) {*}[clock_centre $loads] $loads
      incr added
    }
    puts [format "clock leaves: %s (%.1f ps, %d sinks) split into %d groups" $name [dict get $worst $name] [llength $sinks] [llength $groups]]
  }
  puts "clock leaves ($mode): [dict size $worst] nets over $limit ps, $added buffers added, $sized drivers sized up"
  if {$added} {
    global_connect
  }
}

# Registers on port paths must see the clock near the mean arrival of
# their clock's registers, since the port budgets count from that mean.
# An early one gets a CTS_DELAY_BUFFER ahead of its clock pin, one a
# round, shared by the early port registers of one net, while it is more
# than PORT_BALANCE_TARGET ps and 0.6 of CTS_TRIM_STEP early at the slow
# corner. In top-route-3 the output registers of the head came 80 to
# 130 ps early (the limit is 50 ps). Late ones are only reported.
proc port_registers {} {
  set ports {input {} output {}}
  foreach direction {input output} {
    foreach port [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}] {
      set skipped 0
      foreach pattern $::env(PORT_BALANCE_SKIP) {
        if {[string match $pattern [get_full_name $port]]} {
          set skipped 1
        }
      }
      if {!$skipped} {
        dict lappend ports $direction $port
      }
    }
  }
  set inputs [dict get $ports input]
  set outputs [dict get $ports output]
  # each register's clock pin by its instance, as the port budgets' mean
  # counts them: clock gates and macros (tiles, SRAMs) are left out
  set clock_pins [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach pin [dict keys $pins] {
      dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] [get_full_name $pin]
    }
  }
  set registers [dict create]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $end endpoint]]
    if {$iterm ne "" && $iterm ne "NULL" && [dict exists $clock_pins [[$iterm getInst] getName]]} {
      dict set registers [dict get $clock_pins [[$iterm getInst] getName]] [get_name [get_property $end endpoint_clock]]
    }
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set iterm [sta::sta_to_db_pin [get_property $end startpoint]]
    if {$iterm ne "" && $iterm ne "NULL" && [dict exists $clock_pins [[$iterm getInst] getName]]} {
      dict set registers [dict get $clock_pins [[$iterm getInst] getName]] [get_name [get_property $end startpoint_clock]]
    }
  }
  return $registers
}

proc balance_port_registers {} {
  set block [ord::get_db_block]
  set step $::env(CTS_TRIM_STEP)
  set threshold [expr {max($::env(PORT_BALANCE_TARGET), 0.6 * $step)}]
  set registers [port_registers]
  puts "port balance: [dict size $registers] port registers"
  for {set round 0} {$round < 8} {incr round} {
    set groups [dict create]
    set summary {}
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock $::env(PORT_BALANCE_CLOCKS) {
      set all [dict get $latencies $clock]
      set times [dict values $all]
      set mean [expr {[tcl::mathop::+ {*}[lmap corners $times {dict get $corners slow}]] / [llength $times] * 1e12}]
      set arrival_of [dict create]
      dict for {pin corners} $all {
        dict set arrival_of [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
      }
      set arrivals {}
      dict for {name pin_clock} $registers {
        if {$pin_clock ne $clock} {
          continue
        }
        set arrival [dict get $arrival_of $name]
        lappend arrivals $arrival
        if {$mean - $arrival > $threshold} {
          set iterm [sta::sta_to_db_pin [get_pins $name]]
          dict lappend groups [[$iterm getNet] getName] $iterm
        }
      }
      lappend summary [format "%s mean %.1f ps, %d port registers %.1f to %.1f ps" $clock $mean [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    puts "port balance $round: [join $summary {; }]"
    if {![dict size $groups]} {
      break
    }
    set delayed 0
    dict for {net loads} $groups {
      clock_buffer_ahead [clock_unique_name clock_port] $::env(CTS_DELAY_BUFFER) {*}[clock_centre $loads] $loads
      incr delayed [llength $loads]
    }
    global_connect
    puts "port balance $round: $delayed registers on [dict size $groups] nets delayed"
  }
}
