# Clock ECO on the routed database: the clock skew of the port registers at
# the fast corner brought within ECO_PORT_SKEW_PS of their mean by flavour
# swaps of the leaf buffers in front of them, with no routing change
#
# The clock stage balances the leaves at the slow corner on placement
# estimates (flow/clock_balance.tcl). In top-full-19 the leaf of six
# home-agent ingress registers behind a delay buffer came out 60.4 ps after
# the mean of the 1,832 port registers at FF on the sign-off's extraction,
# against a limit of 58.8 ps (5% of the period), while it passed at SS and
# TT. A faster flavour of that leaf's driver pulls its sinks in at every
# corner; a leaf too early gets a slower one. Where the driver has no
# flavour left in that direction, or was swapped in an earlier round, the
# nearest clock buffer or gate up to three levels above it is swapped
# instead. Swaps share the cell's layout, so flow/eco_apply.tcl applies them
# to the database that this session started from, as it does for the swap
# ECO (flow/eco.tcl).
#
# The port registers are the registers that an input port (clock ports
# left out) reaches, or that reach an output port, with the ports that
# ECO_PORT_SKEW_SKIP names (test controls, resets, scan) left out. The session loads the
# slow and the fast corner; with no derating the earliest arrival at a
# clock pin over both is the fast corner's. A round's swaps stand only if
# the skew narrows and the worst setup and hold slack at both corners stay
# at or above the lower of their value before the round and their margin.
#
# The stage is off in the flow (FINISH_FROM_cqt_top in flow/config.mk).
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/extract.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_FROM)
restrict_cells $::env(REPAIR_VT)
extract_layout

set target $::env(ECO_PORT_SKEW_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
source $::env(FLOW_DIR)/flavours.tcl

# Names of the port registers: a walk through the nets from each input
# port forward and from each output port back, through combinational
# cells, that stops at registers and at macros and partitions
proc skipped {name} {
  foreach pattern $::env(ECO_PORT_SKEW_SKIP) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set port_registers [dict create]
set forward {}
set backward {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [skipped [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward $net
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend backward $net
  }
}
# Registers met on a walk from the nets of a list through combinational
# cells: forward from each net's loads (forward 1) or back from its
# drivers (forward 0)
proc walk_to_registers {nets forward} {
  global port_registers
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[expr {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]}] == 0} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register $inst]} {
        dict set port_registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$next && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
}
walk_to_registers $forward 1
walk_to_registers $backward 0
puts "Clock ECO: [dict size $port_registers] port registers"

# Port-register clock pins of a clock with their fast-corner arrivals in
# ps, and the leaf net of each: a list of {net iterm arrival}
proc port_sinks {clock} {
  global port_registers
  set sinks {}
  dict for {net iterms} [clock_leaves $clock] {
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![dict exists $port_registers [$inst getName]]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_min_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend sinks [list $net $iterm $arrival]
      }
    }
  }
  return $sinks
}

# The clock cell nearest a leaf, its driver or up to three levels above it
# through buffers and clock gates, that has a flavour left in the step's
# direction and has not been swapped, or ""
proc swappable {net step done} {
  for {set level 0} {$level < 4} {incr level} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # A clock gate passes the clock from CLK, a buffer or inverter from A
    set pin [expr {[string match ICG* $master] ? "CLK" :
      ([is_clock_buffer $inst] || [string match INV* $master] ? "A" : "")}]
    if {$pin eq ""} {
      return ""
    }
    if {![dict exists $done [$inst getName]] && [flavour_of $master $step] ne ""} {
      return $inst
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Largest distance of a port register's arrival from their mean, in ps
proc port_skew {clock} {
  set values [lmap sink [port_sinks $clock] {lindex $sink 2}]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [lindex [lsort -real [lmap value $values {expr {abs($value - $mean)}}]] end]
}

proc worst_slacks {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
lassign [worst_slacks] setup_start hold_start
puts [format "Clock ECO: worst setup %.1f ps, hold %.1f ps before" \
  [expr {$setup_start * 1e12}] [expr {$hold_start * 1e12}]]

set rounds $::env(ECO_ROUNDS)
foreach clock {core_clk ring_clk} {
  # Leaf drivers that were swapped once, so that none swings back
  set done [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set sinks [port_sinks $clock]
    if {![llength $sinks]} {
      error "clock ECO: no port register on $clock"
    }
    set values [lmap sink $sinks {lindex $sink 2}]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set worst 0.0
    set moves [dict create]
    foreach sink $sinks {
      lassign $sink net iterm arrival
      set offset [expr {$arrival - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      if {abs($offset) <= $target} {
        continue
      }
      set step [expr {$offset > 0 ? 1 : -1}]
      set inst [swappable [[ord::get_db_block] findNet $net] $step $done]
      if {$inst ne ""} {
        dict set moves [$inst getName] $step
      }
    }
    set early [llength [lmap value $values {if {$value - $mean >= -$target} continue; set value}]]
    set late [llength [lmap value $values {if {$value - $mean <= $target} continue; set value}]]
    puts [format "Clock ECO: %s round %d, %d port registers, mean %.1f ps, skew %.1f ps (target %.1f), %d early and %d late, %d clock cells to swap" \
      $clock $round [llength $sinks] $mean $worst $target $early $late [dict size $moves]]
    if {![dict size $moves]} {
      break
    }
    lassign [worst_slacks] setup_before hold_before
    set swapped {}
    dict for {name step} $moves {
      set old [[[[ord::get_db_block] findInst $name] getMaster] getName]
      set new [flavour_of $old $step]
      dict set done $name 1
      if {$new ne ""} {
        replace_cell [get_cells $name] $new
        lappend swapped [list $name $old $new]
      }
    }
    read_extracted
    lassign [worst_slacks] setup_after hold_after
    set skew_after [port_skew $clock]
    if {$setup_after < min($setup_before, $setup_margin * 1e-12) ||
        $hold_after < min($hold_before, $hold_margin * 1e-12) || $skew_after >= $worst} {
      foreach swap $swapped {
        lassign $swap name old new
        replace_cell [get_cells $name] $old
      }
      read_extracted
      puts [format "Clock ECO: %s round %d taken back, setup %.1f ps, hold %.1f ps, skew %.1f ps with it" \
        $clock $round [expr {$setup_after * 1e12}] [expr {$hold_after * 1e12}] $skew_after]
      continue
    }
    foreach swap $swapped {
      puts "Clock ECO: $clock [join $swap { }]"
    }
  }
}

lassign [worst_slacks] setup_end hold_end
puts [format "Clock ECO: worst setup %.1f ps, hold %.1f ps after" \
  [expr {$setup_end * 1e12}] [expr {$hold_end * 1e12}]]
report_metrics $::env(ECO_TO)

# The swaps go to the list that flow/eco_apply.tcl applies
set swaps $out/$::env(ECO_TO)_swaps.txt
set channel [open $swaps.tmp w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne [dict get $before $name]} {
    puts $channel [list $name [[$inst getMaster] getName]]
    incr count
  }
}
close $channel
file rename -force $swaps.tmp $swaps
puts "Clock ECO: $count swaps written to $swaps"
