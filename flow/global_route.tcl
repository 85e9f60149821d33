source flow/load.tcl
load_repair_database $::env(FLOW_IN)
set ::env(FLOW_TREE_BUILT) 1
load_constraints
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# On the top, the incremental router inside the repairs stopped with an
# edge usage of 65535 (GRT-0228) on nets with a non-default rule, so there
# the rules are taken off for this stage and put back for the detailed
# route.
set ruled_nets {}
if {[info exists ::env(ROUTE_NDR_AFTER)] && $::env(ROUTE_NDR_AFTER)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ruled_nets [list $net [$net getNonDefaultRule]]
      $net setNonDefaultRule NULL
    }
  }
}

# global route
set reports [file dirname $::env(FLOW_OUT)]/reports
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
flow_global_route \
  -congestion_iterations 100 \
  -congestion_report_file $reports/congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routed estimate
flow_global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
if {![info exists ::env(ROUTE_HOLD_REPAIR)] || $::env(ROUTE_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[env_list HOLD_REPAIR_ARGS]
}
detailed_placement {*}[env_list LEGALIZE_ARGS]
flow_global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
foreach entry $ruled_nets {
  [lindex $entry 0] setNonDefaultRule [lindex $entry 1]
}
puts "global route: non-default rules back on [llength $ruled_nets] nets"
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(FLOW_OUT)
