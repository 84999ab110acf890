# Partition views for the top: the abstract LEF, or the Liberty of one corner
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/extract.tcl
set views $out/views
file mkdir $views
read_db $::env(VIEW_SOURCE)

# The timing model writes bus groups for the netlist's bus ports. Bit names
# may still carry escaped brackets, which the top's netlist does not use.
proc write_buses {source target} {
  set channel [open $source]
  set text [string map [list "\\\[" "\[" "\\\]" "\]"] [read $channel]]
  close $channel
  if {![regexp {\n    bus\(} $text]} {
    error "views: $source has no bus groups"
  }
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
  file delete $source
}

# Abstract
# Every layer the partition uses is blocked whole, so the top crosses it on
# M7 only and meets its pins at the edges.
if {$::env(VIEW_CORNER) eq ""} {
  write_abstract_lef -bloat_occupied_layers $views/cqt_port.tmp.lef
  set channel [open $views/cqt_port.tmp.lef]
  set text [string map [list "\\\[" "\[" "\\\]" "\]"] [read $channel]]
  close $channel
  set channel [open $views/cqt_port.lef w]
  puts -nonewline $channel $text
  close $channel
  file delete $views/cqt_port.tmp.lef
  exit
}

# Timing model
# The constraints leave the clock port undriven while this flag is set, so
# that the clock driver's delay is not counted into every arc.
set ::writing_timing_model 1
if {[string match *final* $::env(VIEW_SOURCE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_parasitics
if {[info exists ::clock_tree_built]} {
  extract_layout
} else {
  estimate_parasitics -placement
}
set corner $::env(VIEW_CORNER)

# Mean insertion of the registers by clock, for the top's tree: the late
# arrival at the slow corner, and the early arrival at the fast corner, which
# is the fast corner's in the top's clock stage too, where both are loaded.
# The fast corner's figure is read after its timing model is written: read
# before it, the model's arcs came out about 8 ps longer than the model
# written alone (port-full-7's final database).
proc write_latency {file edge} {
  source $::env(FLOW_DIR)/clock_balance.tcl
  set channel [open $file w]
  foreach clock {core_clk ring_clk} {
    set values {}
    dict for {net sinks} [clock_leaves $clock] {
      foreach iterm $sinks {
        set arrival [sink_arrival $iterm {} $edge]
        if {$arrival ne ""} {
          lappend values $arrival
        }
      }
    }
    if {![llength $values]} {
      error "views: no register clocked by $clock"
    }
    puts $channel "$clock [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]"
  }
  close $channel
}
if {$corner eq "slow"} {
  write_latency $views/cqt_port_latency.txt max
}
write_timing_model -library_name cqt_port_$corner -cell_name cqt_port $views/cqt_port_$corner.tmp.lib
write_buses $views/cqt_port_$corner.tmp.lib $views/cqt_port_$corner.lib
if {$corner eq "fast"} {
  write_latency $views/cqt_port_latency_fast.txt min
}
