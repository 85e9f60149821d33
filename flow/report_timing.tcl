source flow/load.tcl
load_database $::env(FLOW_IN)
load_constraints
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

sta::redirect_file_begin $::env(FLOW_OUT)
sta::report_line "$::env(FLOW_DESIGN), placed, slow corner, ideal clocks"
sta::report_line ""

# slack
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
sta::report_line ""

# cells by threshold voltage, taps aside
set counts [dict create L 0 R 0 SL 0]
set flops 0
set scan_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
  if {[string match SDF* $master]} {
    incr scan_flops
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
    incr flops
  }
  if {[string match ICG* $master]} {
    incr clock_gates
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
sta::report_line [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
sta::report_line [format "flops %d, of which scan %d; clock gates %d" $flops $scan_flops $clock_gates]
report_design_area
sta::report_line ""

# worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1
sta::report_line ""

# constraints and electrical limits
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
