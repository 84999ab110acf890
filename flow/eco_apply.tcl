# Timing ECO, second session: the swaps that flow/eco.tcl found, applied to
# database it started from (ECO_FROM), which no extraction has touched
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)

set block [ord::get_db_block]
set channel [open $out/$::env(ECO_TO)_swaps.txt]
set count 0
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: cannot swap $name to $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco_apply: $name: $master_name has another outline than [$old getName]"
  }
  if {![$inst swapMaster $master]} {
    error "eco_apply: swapMaster failed on $name"
  }
  incr count
}
close $channel
puts "ECO: $count swaps applied"

check_placement -verbose
save_stage $::env(ECO_TO)
