# Netlist and estimated parasitics of one stage database of the top
# (ESTIMATE_STAGE), laid out as a sign-off folder (layout/final.v,
# parasitics/SS.spef), so that the flat clock check can judge a clock tree
# before detailed routing. ESTIMATE_FROM is placement, the estimate that the
# clock stage balances on (the clock nets' wire figure of flow/load.tcl), or
# global_routing, a global route of the routing stage's layers first. The
# same parasitics serve every corner.
#
# On top-full-19's clock-stage database the placement estimate put the
# top's registers within 42.1 ps at SS and 55.0 ps at FF, the global route
# within 98.3 and 109.8 ps, and the routed extraction of its final database
# within 101.1 and 103.7 ps, with the same latest registers as the global
# route. The global route reads the top's clock about 50 ps later than the
# extraction at SS, the partitions about 17 ps later.
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage $::env(ESTIMATE_STAGE)
set folder $::env(ESTIMATE_DIR)
file mkdir $folder/layout $folder/parasitics
if {$::env(ESTIMATE_FROM) eq "global_routing"} {
  source $::env(FLOW_DIR)/layers.tcl
  routing_layers
  capacity_obstructions
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing -spef_file $folder/parasitics/SS.spef
} elseif {$::env(ESTIMATE_FROM) eq "placement"} {
  estimate_parasitics -placement -spef_file $folder/parasitics/SS.spef
} else {
  error "clock estimate: ESTIMATE_FROM is placement or global_routing, not '$::env(ESTIMATE_FROM)'"
}
# Tap, decap and fill cells carry no logic, and the check's netlists have
# none.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/layout/final.v
