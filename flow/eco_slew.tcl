source flow/load.tcl
load_repair_database $::env(FLOW_IN)
set ::env(FLOW_TREE_BUILT) 1
load_constraints

# Electrical ECO on the routed layout after the timing ECO, on its own
# extraction. Pins over ECO_SLEW_TARGET ps of slew at either corner are
# mended where the timing ECO's sizes could not mend them (top-route-6:
# 24 cell pins over the 320 ps limit at SS, and 264 tile pins over 300 ps,
# all with 150 ps of setup slack or more):
#  - A net that crosses the tile row, from the band below it to the band
#    above or back, runs some 143 um of M3 in a channel between tiles, with
#    5.3 kOhm and 35 fF, 30 fF of it coupling (net27321 of top-route-6). The
#    channels have no rows, so no repeater fits there: such a net is routed
#    again at twice the spacing, which takes most of the coupling away.
#  - On any other net, the loads over the target take a buffer of their
#    own, placed beside them: cells in groups at most ECO_SLEW_SPAN um
#    across. The long wire then drives the buffers' inputs in place of the
#    loads.
#  - Tile pins, which carry up to 15 fF each, by ECO_SLEW_MACROS: 0 leaves
#    them; pin (or 1) gives each pin over the target a buffer of its own;
#    net gives every tile pin of a net a buffer of its own just outside the
#    tile's edge, where any one of them is over ECO_SLEW_MACRO_TARGET. A
#    net so mended drives only buffers' inputs, of some 0.6 fF each, so
#    that its wire alone sets their slew, on whatever layers the router
#    takes.
# Only the new buffers move in legalization; the layout is then routed
# again on its guides, where only the changed nets have new ones.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports [file dirname $::env(FLOW_OUT)]/reports

set spef [file rootname $::env(FLOW_OUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# the tile row, between its lowest and highest macro edge
set row_low ""
set row_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(ECO_SLEW_ROW)} {
    set box [$inst getBBox]
    if {$row_low eq "" || [$box yMin] < $row_low} {
      set row_low [$box yMin]
    }
    if {$row_high eq "" || [$box yMax] > $row_high} {
      set row_high [$box yMax]
    }
  }
}
if {$row_low eq ""} {
  error "eco slew: no instance of $::env(ECO_SLEW_ROW)"
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# below, in or above the tile row; a pin on a tile's edge counts on its side
proc band {point} {
  global row_low row_high
  set y [lindex $point 1]
  if {$y <= $row_low} {
    return south
  }
  if {$y >= $row_high} {
    return north
  }
  return row
}

proc over_target {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $line -> name slew]} {
      dict set pins $name $slew
    }
  }
  return $pins
}

# Nets across the tile row are taken from ECO_SLEW_CROSS_TARGET up, since
# their slew moves with each route of the channels: top-route-7's first
# apply took u_frontend.shift_phi[0]'s D pin from below 300 ps to 356.8.
# Cell pins are taken from ECO_SLEW_CELL_TARGET up where a level sets it.
# This stage routes the whole layout again, which moves the slews of nets
# that it does not touch: on the top rebuilt by make signoff from a clean
# clone of f467c8b, u_broadcast.u_gap_gate.u_icg/SE went from 283.5 ps at
# SS on this stage's input to 331.9 ps in sign-off, and wire26344/A from
# 297.2 to 327.5 ps, against the 320 ps limit.
set target [expr {[info exists ::env(ECO_SLEW_CELL_TARGET)] ? $::env(ECO_SLEW_CELL_TARGET) : $::env(ECO_SLEW_TARGET)}]
set cross_target [expr {[info exists ::env(ECO_SLEW_CROSS_TARGET)] ? $::env(ECO_SLEW_CROSS_TARGET) : $target}]
set macros [expr {[info exists ::env(ECO_SLEW_MACROS)] ? $::env(ECO_SLEW_MACROS) : "pin"}]
if {$macros eq "1"} {
  set macros pin
}
if {$macros ni {0 pin net}} {
  error "eco slew: ECO_SLEW_MACROS is $macros, not 0, 1, pin or net"
}
set macro_target [expr {$macros eq "net" && [info exists ::env(ECO_SLEW_MACRO_TARGET)] ? $::env(ECO_SLEW_MACRO_TARGET) : $target}]
set report_target [expr {min($target, $cross_target, $macro_target)}]
set_max_transition $report_target [current_design]
set pins [over_target]
puts "eco slew: [dict size $pins] pins over $report_target ps at SS or FF"

# violating loads, by net
set loads_of [dict create]
set skipped 0
dict for {name slew} $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco slew: port $name at $slew ps, left"
    incr skipped
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" || $driver eq "NULL" || ![$iterm isInputSignal]} {
    puts "eco slew: $name at $slew ps on [$net getName], left (clock, port-driven or not a load)"
    incr skipped
    continue
  }
  # a tie cell's net holds a constant
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    incr skipped
    continue
  }
  dict lappend loads_of [$net getName] [list $iterm $slew]
}

set crossing {}
set groups {}
set macro_pins 0
set macro_nets 0
set whole_nets [dict create]
set macro_buffered 0
set span [expr {$::env(ECO_SLEW_SPAN) * $dbu}]
dict for {net_name loads} $loads_of {
  set net [$block findNet $net_name]
  set from [band [iterm_point [$net getFirstOutput]]]
  set crosses 0
  foreach load $loads {
    lassign $load iterm slew
    set to [band [iterm_point $iterm]]
    if {$from ne $to && "row" ni [list $from $to] && $slew > $cross_target} {
      set crosses 1
    }
  }
  if {$crosses} {
    lappend crossing $net
    continue
  }
  # tile pins alone; cells grouped around the first of each group
  set cells {}
  set whole_net 0
  foreach load $loads {
    lassign $load iterm slew
    if {[[[$iterm getInst] getMaster] isBlock]} {
      if {$macros eq "net" && $slew > $macro_target} {
        set whole_net 1
      } elseif {$macros eq "pin" && $slew > $target} {
        lappend groups [list $net [list $iterm]]
      } elseif {$slew > $target} {
        incr macro_pins
      }
    } elseif {$slew > $target} {
      lappend cells $iterm
    }
  }
  if {$whole_net} {
    incr macro_nets
    dict set whole_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend groups [list $net [list $iterm]]
        incr macro_buffered
      }
    }
  }
  while {[llength $cells]} {
    set seed [iterm_point [lindex $cells 0]]
    set group {}
    set rest {}
    foreach iterm $cells {
      set point [iterm_point $iterm]
      if {abs([lindex $point 0] - [lindex $seed 0]) + abs([lindex $point 1] - [lindex $seed 1]) <= $span} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups [list $net $group]
    set cells $rest
  }
}
puts "eco slew: $skipped pins left, [llength $crossing] nets across the tile row, [llength $groups] load groups, $macro_pins macro pins left"
puts "eco slew: $macro_nets nets with a macro pin over $macro_target ps, $macro_buffered macro pins on them buffered"

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
remove_fillers
flow_global_route -start_incremental

# one buffer a group, at the group's centre; for a tile pin, just outside
# the tile's edge
set master [$db findMaster $::env(ECO_SLEW_BUFFER)]
if {$master eq "NULL"} {
  error "eco slew: no master $::env(ECO_SLEW_BUFFER)"
}
set changed [dict create]
set added {}
set index 0

# A new buffer, named eco_slew_N with the next free N, placed at x, y (dbu),
# driven from net, and driving the given load pins on a net of its own.
proc insert_buffer_at {master net loads x y} {
  global block index
  while {[$block findInst eco_slew_$index] ne "NULL"} {
    incr index
  }
  set name eco_slew_$index
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  return $cell
}

foreach group $groups {
  lassign $group net loads
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [iterm_point $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    set box [[[lindex $loads 0] getInst] getBBox]
    if {$y >= [$box yMax] - $dbu} {
      set y [expr {[$box yMax] + $dbu}]
    } elseif {$y <= [$box yMin] + $dbu} {
      set y [expr {[$box yMin] - $dbu}]
    }
  } elseif {[info exists ::env(ECO_SLEW_REACH)]} {
    # A group of cells farther than ECO_SLEW_REACH um from its net's
    # driver takes its buffer halfway, since beside the group the long
    # wire would still set the buffer's own input slew: top-route-8's
    # buffer for u_tile_gates.tiles[9].u_gate.u_icg on the scan_en net,
    # 84 um from its BUFx24, read 388.6 ps there at SS after the route of
    # the whole layout (under 320 ps on top-route-7).
    lassign [iterm_point [$net getFirstOutput]] dx dy
    if {abs($x - $dx) + abs($y - $dy) > $::env(ECO_SLEW_REACH) * $dbu} {
      set x [expr {($x + $dx) / 2}]
      set y [expr {($y + $dy) / 2}]
    }
  }
  set cell [insert_buffer_at $master $net $loads $x $y]
  dict set changed [$net getName] 1
  dict set changed [$cell getName]_net 1
  lappend added $cell
  if {[dict exists $whole_nets [$net getName]]} {
    dict lappend tile_buffers [$net getName] $cell
  }
}
puts "eco slew: [llength $added] buffers ($::env(ECO_SLEW_BUFFER)) added"

# A net whose tile pins all took buffers still runs from its driver to
# the farthest of them. On top-route-8's first route, with the tile pins'
# buffers alone, the broadcast nets ran up to 165 um from a BUFx24 at one
# end of their four tiles, 104 um of it on M2 (net25682), and 108 of the
# new buffers' inputs ended over 320 ps at SS (437.6 ps at
# eco_slew_936/A). Buffers farther than ECO_SLEW_MACRO_REACH um from the
# driver therefore take a repeater of their own, halfway between the
# driver and their centre, so that neither half is much longer than the
# reach.
set repeaters 0
if {[info exists ::env(ECO_SLEW_MACRO_REACH)] && [info exists tile_buffers]} {
  set reach [expr {$::env(ECO_SLEW_MACRO_REACH) * $dbu}]
  set repeater_master [$db findMaster $::env(ECO_SLEW_REPEATER)]
  if {$repeater_master eq "NULL"} {
    error "eco slew: no master $::env(ECO_SLEW_REPEATER)"
  }
  dict for {net_name cells} $tile_buffers {
    set net [$block findNet $net_name]
    lassign [iterm_point [$net getFirstOutput]] dx dy
    set far {}
    foreach cell $cells {
      lassign [$cell getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $cell
      }
    }
    if {![llength $far]} {
      continue
    }
    set x 0
    set y 0
    foreach cell $far {
      lassign [$cell getLocation] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    set x [expr {($dx + $x / [llength $far]) / 2}]
    set y [expr {($dy + $y / [llength $far]) / 2}]
    set repeater [insert_buffer_at $repeater_master $net [lmap cell $far {$cell findITerm A}] $x $y]
    dict set changed [$repeater getName]_net 1
    lappend added $repeater
    incr repeaters
  }
  puts "eco slew: $repeaters repeaters ($::env(ECO_SLEW_REPEATER)) for tile pins' buffers over $::env(ECO_SLEW_MACRO_REACH) um from their driver"
}

set new_cells [dict create]
foreach cell $added {
  dict set new_cells [$cell getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_list LEGALIZE_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
flow_global_route -end_incremental -congestion_report_file $reports/congestion_eco_slew.rpt
source flow/check_guides.tcl
check_guides

# Nets across the tile row: twice the spacing on every routing layer, at
# the default width, set after the incremental route, which stopped on
# nets with a non-default rule at the top (GRT-0228); they keep their
# guides. At twice the width too, top-route-7's route stood at 45 to 54
# violations for its last eight iterations, all but a few of them 'Rect
# Only' on M4 and M5: the kit's M2 to M5 take rectangles only, and their
# width tables hold no width between one and five times the minimum.
if {[llength $crossing]} {
  set tech [$db getTech]
  set widths {}
  set spacings {}
  lassign [split $::env(ROUTE_LAYERS) -] low high
  set on 0
  foreach layer [$tech getLayers] {
    if {[$layer getName] eq $low} {
      set on 1
    }
    if {$on && [$layer getType] eq "ROUTING"} {
      lappend widths [$layer getName] [expr {1.0 * [$layer getWidth] / $dbu}]
      lappend spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / $dbu}]
    }
    if {[$layer getName] eq $high} {
      set on 0
    }
  }
  create_ndr -name eco_slew -width $widths -spacing $spacings
  set rule [$block findNonDefaultRule eco_slew]
  foreach net $crossing {
    $net setNonDefaultRule $rule
    dict set changed [$net getName] 1
    puts "eco slew: [$net getName] across the tile row at twice the spacing"
  }
}

# Every signal wire goes and the layout is routed again on its guides, as
# after the other ECOs: with the changed nets' wires gone and the others
# kept, the router rerouted every net all the same, against the kept wires,
# and stood at 1,056,112 violations 30% into its first iteration.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco slew: [dict size $changed] nets changed, wires of $destroyed nets taken out"

detailed_route \
  -output_drc $reports/eco_slew_drc.rpt \
  -save_guide_updates \
  -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(FLOW_OUT)
