source flow/load.tcl
source flow/scan_stitch.tcl
load_database $::env(FLOW_IN)
load_constraints

# synthesis buffers out, port buffers in
remove_buffers
buffer_ports -inputs -outputs

# Timing-driven global placement. The resizer's buffering inside it is
# used only to weight the nets, because kept it grew the tile by a fifth.
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) 0.25
set ::anchored {}
set anchors flow/$::env(FLOW_DESIGN)/anchors.tcl
if {[file exists $anchors]} {
  source $anchors
}
set routability [expr {[info exists ::env(PLACE_ROUTABILITY)] && !$::env(PLACE_ROUTABILITY) ? {} : {-routability_driven}}]
global_placement \
  -timing_driven \
  -keep_resize_below_overflow 0 \
  {*}$routability \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PADDING) \
  -pad_right $::env(PLACE_PADDING)
foreach inst $::anchored {
  $inst setPlacementStatus PLACED
}

# scan chains, by the placed flops
foreach {in_port out_port patterns} $::env(SCAN_CHAINS) {
  set length [stitch_chain $in_port $out_port $patterns $::env(SCAN_COLUMN)]
  puts "scan chain $in_port to $out_port: $length flops"
}

# supplies of the new buffers
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUT)
