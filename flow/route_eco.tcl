source flow/load.tcl
load_repair_database $::env(FLOW_IN)
set ::env(FLOW_TREE_BUILT) 1
load_constraints
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set block [ord::get_db_block]
set reports [file dirname $::env(FLOW_OUT)]/reports

# Timing repair on the routed layout: the extracted parasitics of the
# routed nets, read for each corner, and the layout routed again.
# Without a parasitics source the resizer gives every net that it changes
# or adds no wire at all (on the tile's final layout, a net split by one
# buffer lost all 13 fF of its wire), so its repairs looked 75 to 94 ps
# better than the extraction after their route (top-route-5). With the
# placement source set after the extraction is read, the nets that the
# resizer changes get its Steiner estimate and the others keep the
# extraction. The clock's estimate is for the M5 wires that the tree is
# routed on, as at the tree stage. Nets changed here by odb (clock leaf
# splits, port delays) get theirs at the next repair command.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
set_wire_rc -clock -layer M5
est::set_parasitics_src placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

proc net_signature {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_signature $net]
  }
}

remove_fillers

foreach {layers adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
flow_global_route -start_incremental
# Where a level sets CLOCK_LEAF_SLEW and PORT_BALANCE_CLOCKS
# (clock_repair.tcl), clock leaves over the slew target get larger
# drivers, early port registers are delayed, and the leaves still over
# are split. Sizing keeps a net's parasitics and a split does not, so the
# port registers are measured between the two.
# A second round (FLOW_ECO_ROUND = 2) leaves the clock alone and repairs
# timing only, with the level's plain hold margin.
set first_round [expr {![info exists ::env(FLOW_ECO_ROUND)] || $::env(FLOW_ECO_ROUND) == 1}]
source flow/clock_repair.tcl
if {$first_round && [info exists ::env(CLOCK_LEAF_SLEW)]} {
  repair_clock_leaves size
}
if {$first_round && [info exists ::env(PORT_BALANCE_CLOCKS)]} {
  balance_port_registers
}
if {$first_round && [info exists ::env(CLOCK_LEAF_SLEW)]} {
  repair_clock_leaves split
}
# A level that balances its own clock trunk does so once more on the
# extracted parasitics, first its tiles' clock pins against each other,
# then the tiles against the top; the few new nets at the trunk have none.
# This comes after the incremental router has started, which routes only
# the nets that change while it runs: two trim nets made before it had no
# guides and stayed open (top-route-3).
set offset flow/$::env(FLOW_DESIGN)/clock_offset.tcl
if {$first_round && [file exists $offset]} {
  source $offset
  trim_tiles {}
  balance_clock {}
  report_worst_slack -max
  report_worst_slack -min
}
# Slew and capacitance on the extraction: with no repair_design here,
# top-route-3 ended with 133 pins over the 320 ps slew limit at SS.
if {[info exists ::env(ECO_DESIGN_ARGS)]} {
  repair_design {*}$::env(ECO_DESIGN_ARGS)
}
# ECO_SETUP_REPAIR_ARGS, from the environment, adds to the setup repair:
# on top-route-10's layout, routed with -resistance_aware, the first
# repair stopped with GRT-0703 (no routing segment at a pin position)
# at its first move, whether its incremental routes took the flag or not.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}[env_list ECO_SETUP_REPAIR_ARGS]
set hold_margin [expr {$first_round && [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_MARGIN)}]
repair_timing -hold -hold_margin $hold_margin {*}[env_list HOLD_REPAIR_ARGS]

# Only new, moved and resized cells move in legalization. A cell counts
# as new by its master and place, not its name: a delay buffer that the
# balance takes out and puts back keeps its name (top-route-3, where it was
# left locked on top of the trunk's root).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_list LEGALIZE_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The changed nets, for the record. Every signal net's wires then go and
# the router draws the whole layout again on the guides: with only the
# changed nets' wires gone, it stopped 13 minutes in on a pin of an
# untouched net that had lost its access point (DRT-1231, top-route-2).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_signature $net])} {
    dict set changed [$net getName] 1
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added
  }
}
puts "route eco: $added cells added, [dict size $changed] nets changed"

flow_global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
source flow/check_guides.tcl
check_guides
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "route eco: wires of $destroyed nets taken out"

# The detailed route follows in a session of its own (detail_route.tcl),
# which needs less memory than this one with both corners' parasitics.
write_db $::env(FLOW_OUT)
