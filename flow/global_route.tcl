source flow/load.tcl
load_repair_database $::env(FLOW_IN)
set ::env(FLOW_TREE_BUILT) 1
load_constraints
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# The incremental router of the repairs below stopped with an edge usage
# of 65535 (GRT-0228) on the top, so there the tree's non-default rules go.
if {[info exists ::env(ROUTE_DROP_NDR)] && $::env(ROUTE_DROP_NDR)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# global route
set reports [file dirname $::env(FLOW_OUT)]/reports
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $reports/congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routed estimate
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[env_list HOLD_REPAIR_ARGS]
detailed_placement {*}[env_list LEGALIZE_ARGS]
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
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
