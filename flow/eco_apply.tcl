source flow/load.tcl
load_database $::env(FLOW_IN)

# changes from the timing ECO
set block [ord::get_db_block]
set db [ord::get_db]
set changes {}
set channel [open $::env(FLOW_SWAPS)]
while {[gets $channel line] >= 0} {
  lappend changes $line
}
close $channel

# A flavour swap keeps the cell's outline and needs no route. A new size
# or a new cell does: those are placed with every other cell locked, and
# the layout is routed again on its guides, as after the route ECO.
set resized [dict create]
foreach change $changes {
  lassign $change name master
  if {$name eq "insert"} {
    dict set resized $master 1
    continue
  }
  set inst [$block findInst $name]
  set target [$db findMaster $master]
  if {[[$inst getMaster] getWidth] != [$target getWidth]} {
    dict set resized $name 1
  }
}
puts "eco: [llength $changes] changes, [dict size $resized] of them new cells or sizes"

if {[dict size $resized]} {
  set reports [file dirname $::env(FLOW_OUT)]/reports
  set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
  foreach {layers adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  remove_fillers
  flow_global_route -start_incremental
}

# A new cell is made where the ECO put it, and takes over its loads.
foreach change $changes {
  lassign $change name master
  if {$name ne "insert"} {
    [$block findInst $name] swapMaster [$db findMaster $master]
    continue
  }
  lassign $change - name master input loads x y
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect [$block findNet $input]
  [$cell findITerm Y] connect $output
}
puts "eco: [llength $changes] changes made"

if {[dict size $resized]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}[env_list LEGALIZE_ARGS]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  flow_global_route -end_incremental -congestion_report_file $reports/congestion_eco_size.rpt
  source flow/check_guides.tcl
  check_guides
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets taken out"

  detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -save_guide_updates \
    -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

write_db $::env(FLOW_OUT)
