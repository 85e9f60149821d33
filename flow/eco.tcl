source flow/load.tcl
load_repair_database $::env(FLOW_IN)
set ::env(FLOW_TREE_BUILT) 1
load_constraints

# Routed parasitics, read for each corner. Extraction drops the router's
# patches from the wires, so this session writes only the list of swaps,
# which a fresh session applies to the routed database.
set spef [file rootname $::env(FLOW_OUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_tns
report_worst_slack -min

# Logic cells on failing paths move to a faster threshold voltage, which
# changes no wire, because the three flavours share one layout but for the
# implant. Flops keep theirs, so that no clock-to-output gets shorter.
proc faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}
set block [ord::get_db_block]
set before {}
set original {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set swapped {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$::env(ECO_SETUP_MARGIN)}]] {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $swapped [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set target [faster [$master getName]]
      if {$target eq "" || [$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set swapped [$inst getName] $target
      if {![dict exists $before [$inst getName]]} {
        dict set before [$inst getName] [[$inst getMaster] getName]
      }
    }
  }
  if {![dict size $swapped]} {
    break
  }
  dict for {name target} $swapped {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
  }
  dict for {name target} $swapped {
    dict set original $name $target
  }
  puts "eco round $round: [dict size $swapped] cells to a faster threshold voltage"

  # cells that a hold path now needs slower go back
  set restored 0
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[dict exists $before $name]} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $before $name]] 0]
        dict unset before $name
        incr restored
      }
    }
  }
  puts "eco round $round: $restored cells restored for hold"
  report_worst_slack -max
  report_tns
}
report_worst_slack -min
report_tns -min

# Logic on paths still within ECO_SIZE_MARGIN ps of failing, and the
# drivers of pins over ECO_SLEW_TARGET ps of slew, go one drive strength
# up where that helps. A resized cell keeps its nets' extracted
# parasitics here, so that this session's slack holds after the route but
# for the moved pins. The repairs on the routed layout time the nets that
# they change on an estimate instead, and top-route-6's first round read
# +5.9 ps in its session and -101.1 ps on the extraction after its route.
# eco_apply.tcl places the larger cells and routes the layout again.
proc larger {master} {
  if {![regexp {^(.+?)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> base drive vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp {^(.+?)x(\d+)f?_ASAP7_75t_} $name -> other size] || $other ne $base || $size <= $drive} {
      continue
    }
    set usable 1
    foreach pattern $::env(FLOW_DONT_USE_BACKEND) {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable && ($best eq "" || $size < $best_drive)} {
      set best $name
      set best_drive $size
    }
  }
  return $best
}

# clock cells and flops keep their size
proc resizable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc worst_ps {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

proc tns_ps {} {
  return [expr {[sta::total_negative_slack_cmd max] * 1e12}]
}

# One size up, kept if the pin's setup slack or slew improves by 0.5 ps
# and the worst and total setup slack get no worse.
set resized [dict create]
proc pin_measure {pin kind} {
  if {$kind eq "slack"} {
    return [get_property $pin slack_max]
  }
  return [expr {-[get_property $pin slew_max]}]
}

proc try_larger {inst pin kind} {
  global resized before
  if {![resizable $inst]} {
    return 0
  }
  set from [[$inst getMaster] getName]
  set to [larger $from]
  if {$to eq ""} {
    return 0
  }
  set name [$inst getName]
  set start [pin_measure $pin $kind]
  set worst [worst_ps]
  set total [tns_ps]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
  if {[pin_measure $pin $kind] > $start + 0.5 && [worst_ps] >= $worst - 0.05 && [tns_ps] >= $total - 0.05} {
    if {![dict exists $before $name]} {
      dict set before $name $from
    }
    dict set resized $name $to
    return 1
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
  return 0
}

# A level that sets ECO_SIZE_MARGIN resizes too, but for a pass with
# FLOW_ECO_SIZES = 0, which changes flavours only and so needs no route.
set sizes [expr {[info exists ::env(ECO_SIZE_MARGIN)] && (![info exists ::env(FLOW_ECO_SIZES)] || $::env(FLOW_ECO_SIZES))}]
if {$sizes} {
  # Detours: a run of buffers and inverters on a failing path that leaves
  # its source for more than ECO_DETOUR_FAR um and comes back to within
  # ECO_DETOUR_NEAR um of it gets one cell near its end, fed from the run's
  # source, for the loads there: an ECO_DETOUR_CELLS buffer, or its
  # inverter for an odd run. top-route-6's worst path took the core reset
  # from the north band down a channel to the die's south edge and back,
  # 140 ps of wire. The new cell's nets have no parasitics here.
  set dbu [$block getDbUnitsPerMicron]
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  proc apart {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  proc repeater {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![resizable $inst]} {
      return ""
    }
    if {[$cell is_buffer]} {
      return buffer
    }
    if {[$cell is_inverter]} {
      return inverter
    }
    return ""
  }
  set size_margin $::env(ECO_SIZE_MARGIN)
  set near [expr {$::env(ECO_DETOUR_NEAR) * $dbu}]
  set far [expr {$::env(ECO_DETOUR_FAR) * $dbu}]
  set inserts {}
  set taken [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count $::env(ECO_SIZE_PATHS) -endpoint_path_count 1 -slack_max $size_margin] {
    # the path as driver and load iterms, stage by stage from its start
    set stages {}
    set driver ""
    foreach pin [lreverse [[$end path] pins]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        set driver ""
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {$driver ne ""} {
        lappend stages [list $driver $iterm]
      }
    }
    # Stage k runs from driver k to load k. Within each run of repeaters,
    # the cells of loads a to b are a detour when driver a and load b + 1
    # lie near each other and some cell of them far from both; the one
    # that saves the most wire is taken.
    set count [llength $stages]
    for {set i 0} {$i < $count} {incr i} {
      if {[repeater [[lindex $stages $i 1] getInst]] eq ""} {
        continue
      }
      set j $i
      while {$j + 1 < $count && [repeater [[lindex $stages [expr {$j + 1}] 1] getInst]] ne ""} {
        incr j
      }
      set best ""
      set saved 0
      for {set a $i} {$a <= $j} {incr a} {
        for {set b $a} {$b <= $j && $b + 1 < $count} {incr b} {
          set from [centre [[lindex $stages $a 0] getInst]]
          set to [centre [[lindex $stages [expr {$b + 1}] 1] getInst]]
          set reach 0
          for {set k $a} {$k <= $b} {incr k} {
            set at [centre [[lindex $stages $k 1] getInst]]
            set reach [expr {max($reach, min([apart $at $from], [apart $at $to]))}]
          }
          if {[apart $from $to] <= $near && $reach > $far && $reach - [apart $from $to] > $saved} {
            set best [list $a $b $to $reach]
            set saved [expr {$reach - [apart $from $to]}]
          }
        }
      }
      if {$best ne ""} {
        lassign $best a b to reach
        set source [lindex $stages $a 0]
        set last [[lindex $stages $b 1] getInst]
        set inversions 0
        for {set k $a} {$k <= $b} {incr k} {
          if {[repeater [[lindex $stages $k 1] getInst]] eq "inverter"} {
            incr inversions
          }
        }
        if {![dict exists $taken [$last getName]]} {
          dict set taken [$last getName] 1
          # the new cell drives the last cell's loads near the end
          set loads {}
          foreach iterm [[[$last findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [apart [centre [$iterm getInst]] $to] <= $near} {
              lappend loads $iterm
            }
          }
          set master [lindex $::env(ECO_DETOUR_CELLS) [expr {$inversions % 2}]]
          if {[llength $loads]} {
            lappend inserts [list $source $loads $master $to [expr {$b - $a + 1}] [expr {$reach / $dbu}]]
          }
        }
      }
      set i $j
    }
  }
  set detours {}
  foreach insert $inserts {
    lassign $insert source loads master to length reach
    set index 0
    while {[$block findInst eco_detour_$index] ne "NULL"} {
      incr index
    }
    set name eco_detour_$index
    set net [$source getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation {*}$to
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    lappend detours [list $name $master [$net getName] [lmap iterm $loads {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] {*}$to]
    puts [format "eco detour: %s (%s) from %s for %d loads, a run of %d cells %.0f um away" $name $master [[$source getInst] getName] [llength $loads] $length $reach]
  }
  report_worst_slack -max
  report_tns

  # the worst ECO_SIZE_PATHS endpoints a round, each cell tried once a round
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set count 0
    set tried [dict create]
    # path ends go stale once a cell changes, so names are taken first
    set ends [lmap end [find_timing_paths -path_delay max -group_path_count $::env(ECO_SIZE_PATHS) -endpoint_path_count 1 -slack_max $size_margin] {
      get_full_name [get_property $end endpoint]
    }]
    foreach name $ends {
      set endpoint [get_pins -quiet $name]
      if {$endpoint eq ""} {
        set endpoint [get_ports $name]
      }
      if {[pin_measure $endpoint slack] >= $size_margin} {
        continue
      }
      set cells {}
      foreach worst [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] {
        foreach pin [[$worst path] pins] {
          set iterm [sta::sta_to_db_pin $pin]
          if {$iterm ne "NULL" && $iterm ne "" && [$iterm isOutputSignal] && ![dict exists $tried [[$iterm getInst] getName]]} {
            lappend cells [[$iterm getInst] getName]
            dict set tried [[$iterm getInst] getName] 1
          }
        }
      }
      foreach cell $cells {
        incr count [try_larger [$block findInst $cell] $endpoint slack]
      }
    }
    puts "eco size round $round: [dict size $tried] cells tried, $count one drive strength up"
    report_worst_slack -max
    report_tns
    if {!$count} {
      break
    }
  }

  # slew, against a target below the limit
  set limit $::env(ECO_SLEW_TARGET)
  set_max_transition $limit [current_design]
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
        lappend pins $name
      }
    }
    set count 0
    foreach name [lsort -unique $pins] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        if {[get_ports -quiet $name] eq ""} {
          puts "eco slew: pin $name not found"
        }
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      incr count [try_larger [$driver getInst] $pin slew]
    }
    puts "eco slew round $round: [llength [lsort -unique $pins]] pins over [format %.1f $limit] ps, $count drivers one drive strength up"
    if {!$count} {
      break
    }
  }
  report_worst_slack -max
  report_tns

  # sizes that a hold path now misses by go back
  set back {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne "" && [dict exists $resized [[$iterm getInst] getName]]} {
        lappend back [[$iterm getInst] getName]
      }
    }
  }
  set restored 0
  foreach name [lsort -unique $back] {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $before $name]] 0]
    dict unset resized $name
    incr restored
  }
  puts "eco size: $restored cells restored for hold"
}

# A level that sets ECO_HOLD_TARGET mends hold misses within it: logic on
# the path goes to a slower threshold voltage where the endpoint gains and
# setup loses nothing. Such a swap changes no wire.
if {[info exists ::env(ECO_HOLD_TARGET)]} {
  proc slower {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
      if {[string match *$from $master]} {
        return [string range $master 0 end-[string length $from]]$to
      }
    }
    return ""
  }
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set count 0
    set ends [lmap end [find_timing_paths -path_delay min -group_path_count $::env(ECO_SIZE_PATHS) -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_TARGET)] {
      get_full_name [get_property $end endpoint]
    }]
    foreach name $ends {
      set endpoint [get_pins -quiet $name]
      if {$endpoint eq ""} {
        continue
      }
      # Candidates are the path's logic, then the endpoint's own flop,
      # whose slower flavours have shorter hold times: on top-route-7's
      # electrical ECO layout the path from u_tile_13/res_data[12] to
      # u_head.u_pool.tile_byte[108] read -1.96 ps at FF with its two gates
      # at the slowest flavour, and +2.82 ps with the flop at R instead of
      # L. Cells are taken as objects, since a flop's name holds brackets.
      set cells {}
      foreach worst [find_timing_paths -to $endpoint -path_delay min -group_path_count 1] {
        foreach pin [[$worst path] pins] {
          set iterm [sta::sta_to_db_pin $pin]
          if {$iterm ne "NULL" && $iterm ne "" && [$iterm isOutputSignal] && [resizable [$iterm getInst]]} {
            lappend cells [list [get_cells -of_objects $pin] [$iterm getInst]]
          }
        }
      }
      set iterm [sta::sta_to_db_pin $endpoint]
      if {$iterm ne "NULL" && $iterm ne "" && [[[$iterm getInst] getMaster] isSequential]} {
        lappend cells [list [get_cells -of_objects $endpoint] [$iterm getInst]]
      }
      foreach candidate $cells {
        lassign $candidate cell inst
        set from [[$inst getMaster] getName]
        set to [slower $from]
        if {$to eq "" || [get_property $endpoint slack_min] >= $::env(ECO_HOLD_TARGET)} {
          continue
        }
        set start [get_property $endpoint slack_min]
        set worst [worst_ps]
        set total [tns_ps]
        replace_cell $cell [lindex [get_lib_cells */$to] 0]
        if {[get_property $endpoint slack_min] > $start + 0.3 && [worst_ps] >= $worst - 0.05 && [tns_ps] >= $total - 0.05} {
          if {![dict exists $before [$inst getName]]} {
            dict set before [$inst getName] $from
          }
          incr count
          if {[[$inst getMaster] isSequential]} {
            puts "eco hold: [$inst getName] $from to $to, [format %.2f $start] to [format %.2f [get_property $endpoint slack_min]] ps"
          }
        } else {
          replace_cell $cell [lindex [get_lib_cells */$from] 0]
        }
      }
    }
    puts "eco hold round $round: [llength $ends] endpoints under $::env(ECO_HOLD_TARGET) ps, $count cells to a slower threshold voltage"
    if {!$count} {
      break
    }
  }
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
}

# one line a change: an instance and its new master, or a new cell
set swaps [open $::env(FLOW_OUT) w]
foreach name [lsort [dict keys $before]] {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master ne [dict get $before $name]} {
    puts $swaps [list $name $master]
  }
}
if {[info exists detours]} {
  foreach detour $detours {
    puts $swaps [list insert {*}$detour]
  }
}
close $swaps
