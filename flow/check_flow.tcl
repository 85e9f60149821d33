source flow/load.tcl
load_database $::env(FLOW_IN)

set block [ord::get_db_block]
set failures 0
set report [open $::env(FLOW_OUT) w]

proc verdict {report name problems} {
  upvar failures failures
  if {[llength $problems]} {
    incr failures
    puts $report "FAIL $name: [llength $problems]"
    foreach problem [lrange $problems 0 19] {
      puts $report "  $problem"
    }
  } else {
    puts $report "PASS $name"
  }
}

# constraints that match nothing
sta::redirect_string_begin
load_constraints
set messages [split [sta::redirect_string_end] "\n"]
verdict $report "constraints match their objects" [lsearch -all -inline -regexp $messages {STA-\d+\].* not found}]

# unconstrained endpoints and other gaps in the constraints
sta::redirect_string_begin
check_setup -verbose
set messages [lsearch -all -inline -not -exact [split [sta::redirect_string_end] "\n"] ""]
verdict $report "every endpoint constrained" $messages

# Macros must be placed and fixed, inside the core, on the manufacturing
# grid, in a legal orientation and clear of each other.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend problems "$name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
verdict $report "macros legal" $problems

# Every supply pin is on a supply net, and each supply grid is in one piece
# with its pins. Cells are not yet on their rows at global placement, so the
# grid is checked alone.
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a [string tolower [$iterm getSigType]] net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
    lappend problems "$net grid is not in one piece with its pins"
  }
}
verdict $report "supplies connected" $problems

close $report
if {$failures} {
  error "$failures flow checks failed, see $::env(FLOW_OUT)"
}
