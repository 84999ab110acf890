# Clock tree and timing repair at the slow and fast corners
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
load_stage placed
restrict_cells $::env(REPAIR_VT)

# Macro clock pins off the tree
# The tree builder gives macros a tree of their own, clocked well before the
# flops. We take their clock pins off, build the register tree, and hang each
# pin on the tree one buffer level above the leaves nearest to it, so that
# the macro is clocked slightly early, which covers its input hold. A macro
# pin is a clock pin when its net reaches a flop's or clock gate's clock pin.
# The partitions stay on the tree as sinks whose insertion their timing
# model gives.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getSigType] eq "CLOCK"} {
        lappend macro_clocks [list $iterm $net]
        $iterm disconnect
        break
      }
    }
  }
}
puts "Clock tree: [llength $macro_clocks] macro clock pins held off the tree"

# Partition clock pins off the tree
# A partition pin gets a trunk of its own once the register tree is built.
set partition_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::env(SRAM_MASTERS)} {
    continue
  }
  foreach clock {core_clk ring_clk} {
    set iterm [$inst findITerm $clock]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend partition_clocks [list $iterm $clock]
      $iterm disconnect
    }
  }
}

# Clock gates in the level's flavour (CLOCK_GATE_VT), ahead of the tree
if {$::env(CLOCK_GATE_VT) ne ""} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {[regexp {^(ICGx[0-9]+_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem vt] &&
        $vt ne $::env(CLOCK_GATE_VT)} {
      $inst swapMaster [[ord::get_db] findMaster $stem$::env(CLOCK_GATE_VT)]
      incr swapped
    }
  }
  puts "Clock tree: $swapped clock gates swapped to flavour $::env(CLOCK_GATE_VT)"
}

# Clock gates cloned over their loads (CLOCK_GATE_SPAN_UM, the top)
if {$::env(CLOCK_GATE_SPAN_UM) ne ""} {
  clone_clock_gates $::env(CLOCK_GATE_SPAN_UM)
  detailed_placement {*}$::env(DPL_ARGS)
}

# Register tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -balance_levels -repair_clock_nets {*}$::env(CTS_LATENCY_ARGS)

# Macro clock pins back on the tree
# Leaf buffers of the tree below a net: buffers whose output reaches a clock
# pin. The search stops at clock gates, because a macro must stay on the
# clock it had, and a leaf behind a gate carries that gate's enable.
proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set output [$inst findITerm Y]
    set below [$output getNet]
    if {$below eq "NULL"} {
      continue
    }
    set sinks 0
    foreach load [$below getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK" && [$load isInputSignal] &&
          ![string match ICG* [[[$load getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $inst
    }
    lappend leaves {*}[tree_leaves $below]
  }
  return $leaves
}

# Each macro gets a strong clock buffer of its own beside its pins, fed from
# two levels above the nearest leaf, so that it is clocked about one level
# early and its 25 fF pins do not slow the tree's upper nets.
set macro_buffers [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm root
  set pin [$iterm getBBox]
  set best ""
  foreach leaf [tree_leaves $root] {
    set box [$leaf getBBox]
    set distance [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed $root
  if {$best ne ""} {
    set feed [[$best findITerm A] getNet]
    set above [clock_driver $feed]
    if {$above ne "" && [is_clock_buffer [$above getInst]]} {
      set feed [[[$above getInst] findITerm A] getNet]
    }
  }
  set macro [[$iterm getInst] getName]
  if {![dict exists $macro_buffers $macro]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] \
      "clock_macro_[dict size $macro_buffers]"]
    $buffer setLocation [$pin xMax] [$pin yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clock_macro_[dict size $macro_buffers]_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    dict set macro_buffers $macro $net
  }
  $iterm connect [dict get $macro_buffers $macro]
}

# Timing after the tree
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_parasitics
estimate_parasitics -placement
detailed_placement {*}$::env(DPL_ARGS)

# Spread leaves
if {$::env(CLOCK_LEAF_SPAN_UM) ne ""} {
  foreach clock {core_clk ring_clk} {
    split_spread_leaves $clock $::env(CLOCK_LEAF_SPAN_UM)
  }
  detailed_placement {*}$::env(DPL_ARGS)
  estimate_parasitics -placement
}

# Buffers to the centre of their loads (CLOCK_RECENTER_UM, the top)
if {$::env(CLOCK_RECENTER_UM) ne ""} {
  foreach clock {core_clk ring_clk} {
    recenter_clock_buffers $clock $::env(CLOCK_RECENTER_UM)
  }
  detailed_placement {*}$::env(DPL_ARGS)
  estimate_parasitics -placement
}

# Partition trunks and leaf balance
# A partition pin counts with the mean insertion that the partition's slow
# view was measured with, so its registers line up with the top's. The
# trunks run along the strip, at the height of the core_clk port, and the
# clock islands in the channels open for their buffers.
# At the fast corner (CLOCK_BALANCE_FAST, the top) the partition's fast view
# gives its insertion.
set offsets [dict create]
set offsets_fast ""
if {[llength $partition_clocks]} {
  set offsets [read_port_latency $::env(PORT_LATENCY_FILE)]
}
if {$::env(CLOCK_BALANCE_FAST)} {
  set offsets_fast [dict create]
  if {[llength $partition_clocks]} {
    set offsets_fast [read_port_latency $::env(PORT_LATENCY_FAST_FILE)]
  }
  # A dictionary with no partition in it is still given, so that the
  # balance judges both corners.
  dict set offsets_fast none 0
}
set islands [odb::dbStringProperty_find $block clock_islands]
if {$islands ne "NULL"} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach island [$islands getValue] {
      lassign $island x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbBlockage_destroy $blockage
        break
      }
    }
  }
}
if {[llength $partition_clocks]} {
  set port_box [[$block findBTerm core_clk] getBBox]
  set trunk_row [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
}
foreach entry $partition_clocks {
  lassign $entry iterm clock
  clock_trunk $clock $iterm $::env(CLOCK_TRUNK_SPACING) $trunk_row
}

# A clock port with trunks drives the tree's root and each trunk's first
# buffer, over the die; a strong buffer beside the port takes that load off
# the port's driving cell. The legalizer below moves it into the core.
if {[llength $partition_clocks]} {
  foreach clock {core_clk ring_clk} {
    set bterm [$block findBTerm $clock]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)] \
      "clock_port_$clock"]
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clock_port_${clock}_net"]
    $output setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    puts "Clock tree: $clock port buffered for [llength $loads] loads"
  }
}
foreach clock {core_clk ring_clk} {
  balance_clock $clock $offsets $::env(CLOCK_BALANCE_TOLERANCE_PS) 12 $offsets_fast
}
detailed_placement {*}$::env(DPL_ARGS)

# Chains in tree order
scan_restitch 5 $out/scan_chains_cts.txt
scan_out_buffers 5
detailed_placement {*}$::env(DPL_ARGS)
estimate_parasitics -placement

# Slew, capacitance and fanout again (CTS_DESIGN_REPAIR, the top), to the
# placement stage's own limits: the restitched chains and the tree's moves
# left 184 nets of the top over them on placement parasitics (top-full-6),
# and the routing stage does not repair slew at the top. The partition was
# signed off without this step.
if {$::env(CTS_DESIGN_REPAIR)} {
  set_max_fanout 24 [current_design]
  set_max_transition 250 [current_design]

  # A static input under case analysis carries no transition in the flow's
  # timing, so the resizer leaves its net alone; the sign-off's slew check
  # still counts it (test_mode, 1.027 ns on five cells in top-signoff-2).
  # Such a port (STATIC_INPUTS, name=value) gets a buffer at its pin, and its
  # net is repaired with the case analysis lifted.
  foreach entry $::env(STATIC_INPUTS) {
    lassign [split $entry =] name value
    set bterm [$block findBTerm $name]
    set input [$bterm getNet]
    set pin [$bterm getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(STATIC_INPUT_BUFFER)] "${name}_buffer"]
    $buffer setLocation [expr {max([$pin xMin], [[$block getCoreArea] xMin])}] [$pin yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_buffered"]
    foreach iterm [$input getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    unset_case_analysis [get_ports $name]
  }
  estimate_parasitics -placement
  repair_design
  foreach entry $::env(STATIC_INPUTS) {
    lassign [split $entry =] name value
    set_case_analysis $value [get_ports $name]
  }
  detailed_placement {*}$::env(DPL_ARGS)
  estimate_parasitics -placement
}

# Setup, then hold at both corners with delay cells freed
# The hold margin covers the 4 to 6 ps by which flat timing reads a block's
# hold worse than the block alone. The buffer count may reach a fifth of the
# instances; the hold buffers' share of cell area is reported against its
# limit of 10%.
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
detailed_placement {*}$::env(DPL_ARGS)
check_placement -verbose
global_connect
check_supplies

# Reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $reports/cts_hold.rpt
report_metrics cts

save_stage cts
