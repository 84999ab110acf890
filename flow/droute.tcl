# Detailed route of a level whose routing stage stopped after its global
# route (ROUTE_DETAILED 0), from that stage's database and guides
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
set ::clock_tree_built 1
load_stage grouted

# Layers (flow/layers.tcl), as the routing stage set them
source $::env(FLOW_DIR)/layers.tcl
set top_layer $::env(MAX_LAYER)
routing_layers
read_guides $out/grouted.guide

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
save_stage routed
