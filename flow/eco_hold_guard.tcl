source flow/load.tcl
# One corner, the fast one unless FLOW_CORNER names another, as sign-off
# times it, so that the SDC's port budgets take the same reference
# register as sign-off's session at that corner.
if {![info exists ::env(FLOW_CORNER)]} {
  set ::env(FLOW_CORNER) fast
}
load_database $::env(FLOW_IN)
set ::env(FLOW_TREE_BUILT) 1
load_constraints
read_spef $::env(FLOW_SPEF)

# The swaps that the slow corner's session chose for setup (FLOW_SWAPS,
# one instance and its new master a line) are made here; a swap on the
# worst hold path of an endpoint that misses hold at this corner goes
# back, until none does. The list that stays is written to FLOW_OUT.
set block [ord::get_db_block]
set before [dict create]
set swaps [dict create]
set channel [open $::env(FLOW_SWAPS)]
while {[gets $channel line] >= 0} {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  if {$name eq "insert"} {
    error "eco hold guard: $::env(FLOW_SWAPS) inserts a cell, and only flavour swaps are guarded"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco hold guard: no instance $name"
  }
  dict set before $name [[$inst getMaster] getName]
  dict set swaps $name $master
  replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$master] 0]
}
close $channel
puts "eco hold guard: [dict size $swaps] swaps made"
report_worst_slack -max
report_worst_slack -min
report_tns -min

set reverted 0
while {1} {
  set back {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[dict exists $swaps $name]} {
        lappend back $name
      }
    }
  }
  set back [lsort -unique $back]
  if {![llength $back]} {
    break
  }
  foreach name $back {
    set inst [$block findInst $name]
    replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */[dict get $before $name]] 0]
    dict unset swaps $name
    incr reverted
    puts "eco hold guard: $name back to [dict get $before $name]"
  }
}
puts "eco hold guard: $reverted swaps back for hold, [dict size $swaps] kept"
report_worst_slack -max
report_worst_slack -min
report_tns -min

set channel [open $::env(FLOW_OUT) w]
foreach name [lsort [dict keys $swaps]] {
  puts $channel [list $name [dict get $swaps $name]]
}
close $channel
