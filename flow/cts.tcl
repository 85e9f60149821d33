source flow/load.tcl
load_repair_database $::env(FLOW_IN)
load_constraints
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# Clock tree, on the nets that a level's own trunk leaves to it. Balanced
# levels put the gated branches within 20 ps of each other in the tile,
# against 54 ps without.
repair_clock_inverters
set tree_nets {}
set trunk flow/$::env(FLOW_DESIGN)/clock_trunk.tcl
if {[file exists $trunk]} {
  source $trunk
}

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on
# M5 and M6, which have 12 to 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis \
  {*}[expr {[llength $tree_nets] ? [list -clk_nets [join $tree_nets]] : {}}] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -balance_levels \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}[expr {[info exists ::env(CTS_NDR)] ? [list -apply_ndr $::env(CTS_NDR)] : {}}] \
  -repair_clock_nets
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
set balance flow/$::env(FLOW_DESIGN)/clock_balance.tcl
if {[file exists $balance]} {
  source $balance
}

# Port budgets now count from the tree's mean arrival, so the SDC is read
# again with the tree built.
set ::env(FLOW_TREE_BUILT) 1
load_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup, then hold with a margin for flat timing at the top
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[env_list HOLD_REPAIR_ARGS]
detailed_placement {*}[env_list LEGALIZE_ARGS]
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

write_db $::env(FLOW_OUT)
