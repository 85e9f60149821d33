source flow/load.tcl
load_database $::env(FLOW_IN)

# The model is written without port drivers, and with scan_en free, so that
# it holds the arcs of both modes. Each corner has a session of its own,
# because with several loaded every view took the slow clock-to-output.
set ::tile_abstract 1
load_constraints
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
estimate_parasitics -placement

write_timing_model -library_name $::env(FLOW_DESIGN)_$::env(FLOW_CORNER) $::env(FLOW_OUT)
if {$::env(FLOW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(FLOW_OUT)]/$::env(FLOW_DESIGN).lef
}
