source flow/load.tcl
load_database $::env(FLOW_IN)
load_constraints
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
estimate_parasitics -placement

# Long wires get repeaters, because the tile's abstract gives its pins no
# slew limit to repair against.
repair_design -max_wire_length $::env(PLACE_MAX_WIRE)

# setup repair
repair_timing -setup -repair_tns 100

# legalization
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUT)
