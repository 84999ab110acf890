# Netlist and placement-estimate parasitics of one stage database of the
# top (ESTIMATE_STAGE), laid out as a sign-off folder (layout/final.v,
# parasitics/SS.spef), so that the flat clock check can judge a clock tree
# before routing. The estimate is the one the clock stage balances on: the
# clock nets' wire figure is that of flow/load.tcl, at every corner.
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_stage $::env(ESTIMATE_STAGE)
set folder $::env(ESTIMATE_DIR)
file mkdir $folder/layout $folder/parasitics
estimate_parasitics -placement -spef_file $folder/parasitics/SS.spef
# Tap cells carry no logic, and the check's netlists have none.
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]]} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $folder/layout/final.v
