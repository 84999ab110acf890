# Clock tree balancing after the tree builder

# The tree builder balances gated and free branches coarsely (over 100 ps
# apart in the partition), and at the top it would take a partition's clock
# pin for a register. We delay whole leaves instead: an early leaf gets
# buffers in front of its sinks, and a partition's clock pin is reached by a
# repeated trunk and counted with the partition's own insertion.

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Clock port at the root of a net, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_clock_buffer $inst] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Leaves of one clock: each net that reaches register or partition clock
# pins, with those pins. An SRAM's own clock net counts as a leaf only where
# CLOCK_SRAM_LEAD_PS is set, and then aims that much before the target.
# Otherwise it stays where the tree stage hung it, early on purpose.
proc clock_leaves {clock} {
  set leaves [dict create]
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set sram [expr {[lsearch $::env(SRAM_MASTERS) $name] >= 0}]
    if {[string match ICG* $name] || ($sram && $::env(CLOCK_SRAM_LEAD_PS) eq "")} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {$sram} {
        # The macro's own clock net, or the last net of the delay buffers
        # that an earlier round put in front of it
        if {![string match clock_macro_* [$net getName]] && ![string match clock_delay_* [$net getName]]} {
          continue
        }
      } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK" &&
          !([$master isBlock] && [[$iterm getMTerm] getName] eq $clock)} {
        continue
      }
      set key [$net getName]
      if {![dict exists $roots $key]} {
        dict set roots $key [clock_root $net]
      }
      if {[dict get $roots $key] eq $clock} {
        dict lappend leaves $key $iterm
      }
    }
  }
  return $leaves
}

# Arrival at a sink in ps, with the partition's own insertion added behind
# its pin. The edge is max, the late arrival, which is the slow corner's in a
# session with the slow and fast corners loaded, or min, the early arrival,
# which is then the fast corner's. An SRAM's lead counts in slow-corner ps
# and is scaled by lead_scale at the fast corner.
proc sink_arrival {iterm offsets {edge max} {lead_scale 1.0}} {
  set inst [$iterm getInst]
  set mterm [[$iterm getMTerm] getName]
  set pin [get_pins "[$inst getName]/$mterm"]
  set arrival [get_property $pin arrival_${edge}_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $offsets $master/$mterm]} {
    set arrival [expr {$arrival + [dict get $offsets $master/$mterm]}]
  }
  if {[lsearch $::env(SRAM_MASTERS) $master] >= 0 && $::env(CLOCK_SRAM_LEAD_PS) ne ""} {
    set arrival [expr {$arrival + $::env(CLOCK_SRAM_LEAD_PS) * $lead_scale}]
  }
  return $arrival
}

# Mean insertion of the partition's registers by clock (a file of the
# partition's views), as offsets for sink_arrival
proc read_port_latency {file} {
  set offsets [dict create]
  set channel [open $file]
  foreach {clock latency} [read $channel] {
    dict set offsets cqt_port/$clock $latency
  }
  close $channel
  return $offsets
}

# Buffers in front of a leaf's sinks, placed among them. In front of a
# partition or SRAM pin they stand beside the leaf's driver instead: the
# middle of a block is no place, and the legalizer once moved such a chain
# into the channel on the far side of a partition, whose net then had to
# cross the partition where no horizontal layer is free.
proc delay_leaf {net sinks count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set input [$block findNet $net]
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  # A partition pin is a heavy load, so the buffer next to it is a strong one
  set last_master $master
  set block_sink 0
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set last_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
      set block_sink 1
    }
  }
  if {$block_sink} {
    set driver [clock_driver $input]
    if {$driver ne ""} {
      lassign [[$driver getInst] getLocation] x y
    } else {
      foreach bterm [$input getBTerms] {
        set box [$bterm getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    # A later stage's session counts from the first free name.
    set name "clock_delay_[incr ::clock_delay_count]"
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
      set name "clock_delay_[incr ::clock_delay_count]"
    }
    set buffer [odb::dbInst_create $block [expr {$i == $count - 1 ? $last_master : $master}] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set input $output
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
}

proc leaf_has_block {sinks} {
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ni $::env(SRAM_MASTERS)} {
      return 1
    }
  }
  return 0
}

# Mean arrival over a list of sinks, or "" if none is timed
proc sinks_mean {sinks offsets {edge max} {lead_scale 1.0}} {
  set values {}
  foreach iterm $sinks {
    set arrival [sink_arrival $iterm $offsets $edge $lead_scale]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Last delay buffer in front of a leaf's sinks taken out again
proc undelay_leaf {net sinks} {
  set block [ord::get_db_block]
  set driver [clock_driver [$block findNet $net]]
  if {$driver eq "" || ![string match clock_delay_* [[$driver getInst] getName]]} {
    return 0
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $input
  }
  set output [$block findNet $net]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return 1
}

# Leaves of a clock moved towards a high percentile of the leaf arrivals,
# over rounds at the slow corner, or at the slow and fast corners where
# fast_offsets is given (the partitions' insertion at the fast corner). An
# early leaf gets delay buffers in front of its sinks and a delayed leaf that
# overshot gives one back. The delay of a buffer is measured on the previous
# round's leaves. Hanging a late leaf one level higher made it later still,
# because the upper nets are long, so other late leaves are only reported.
#
# With both corners, a leaf takes the number of buffers that makes the
# larger of its two errors smallest, each in its own corner's ps, since the
# skew limits are the same at both. A tree whose leaves are lined up at the
# slow corner alone is not lined up at the fast one: a leaf made late by long
# wires gains less at the fast corner than a leaf made late by delay
# buffers, and in top-full-19 the home-agent ingress leaves, level with the
# rest at SS, came 19 to 32 ps after them at FF (mean of each gate's
# registers against the ungated registers' mean, placement estimates). Errors counted in slow-corner
# ps instead (the fast error scaled by the ratio of the targets) put the
# partitions' registers 28 ps apart at SS on the same placement (the flat
# clock check on placement estimates), against 17 ps this way.
#
# In the routing stage (::clock_balance_route set) the parasitics are the
# global route's, and each round's new buffers are legalized and routed
# incrementally before the next is measured.
set ::clock_balance_route 0
proc balance_parasitics {} {
  if {$::clock_balance_route} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
proc balance_clock {clock offsets tolerance rounds {fast_offsets ""}} {
  set both [expr {$fast_offsets ne ""}]
  set step $::env(CLOCK_DELAY_PS)
  # First guess of a buffer's delay at the fast corner, in fast-corner ps
  set step_fast [expr {$step * 2 / 3.0}]
  set lead_scale [expr {2 / 3.0}]
  set delayed {}
  set settled [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    balance_parasitics

    # Delay of one buffer, from the leaves delayed in the last round
    set observed {}
    set observed_fast {}
    foreach entry $delayed {
      lassign $entry sinks before count before_fast
      set after [sinks_mean $sinks $offsets]
      if {$after ne ""} {
        lappend observed [expr {($after - $before) / $count}]
      }
      if {$both && $before_fast ne ""} {
        set after [sinks_mean $sinks $fast_offsets min $lead_scale]
        if {$after ne ""} {
          lappend observed_fast [expr {($after - $before_fast) / $count}]
        }
      }
    }
    if {[llength $observed]} {
      set observed [lsort -real $observed]
      set step [expr {max(5.0, [lindex $observed [expr {[llength $observed] / 2}]])}]
    }
    if {[llength $observed_fast]} {
      set observed_fast [lsort -real $observed_fast]
      set step_fast [expr {max(3.0, [lindex $observed_fast [expr {[llength $observed_fast] / 2}]])}]
    }

    set means {}
    set all {}
    set all_fast {}
    dict for {net sinks} [clock_leaves $clock] {
      set mean [sinks_mean $sinks $offsets]
      if {$mean ne ""} {
        set mean_fast ""
        if {$both} {
          set mean_fast [sinks_mean $sinks $fast_offsets min $lead_scale]
          if {$mean_fast ne ""} {
            lappend all_fast $mean_fast
          }
        }
        lappend means [list $net $mean $sinks $mean_fast]
        lappend all $mean
      }
    }
    if {![llength $means]} {
      error "clock balance: no sinks found on $clock"
    }
    if {$both && ![llength $all_fast]} {
      error "clock balance: no sink of $clock timed at the fast corner"
    }

    # The target is set once: leaves that reach it crowd the top of the
    # spread, so a percentile taken again would climb every round. A
    # partition pin can only be delayed, so the target also reaches the
    # latest partition, which aims CLOCK_BLOCK_ADVANCE_PS before the rest.
    # At the fast corner the advance is scaled by the ratio of the targets.
    if {$round == 1} {
      set sorted [lsort -real $all]
      set target [lindex $sorted [expr {int([llength $sorted] * $::env(CLOCK_BALANCE_PERCENTILE) / 100.0)}]]
      set advance $::env(CLOCK_BLOCK_ADVANCE_PS)
      if {$both} {
        set sorted [lsort -real $all_fast]
        set target_fast [lindex $sorted [expr {int([llength $sorted] * $::env(CLOCK_BALANCE_PERCENTILE) / 100.0)}]]
        set advance_fast [expr {$advance * $target_fast / $target}]
      }
      foreach item $means {
        lassign $item net mean sinks mean_fast
        if {[leaf_has_block $sinks]} {
          set target [expr {max($target, $mean + $advance)}]
          if {$both && $mean_fast ne ""} {
            set target_fast [expr {max($target_fast, $mean_fast + $advance_fast)}]
          }
        }
      }
      if {$both} {
        set scale [expr {$target / $target_fast}]
        set lead_scale [expr {1.0 / $scale}]
      }
    }
    set all [lsort -real $all]
    puts [format "Clock balance: %s round %d, leaves %.1f to %.1f ps, target %.1f ps, partitions %.1f ps, buffer %.1f ps" \
      $clock $round [lindex $all 0] [lindex $all end] $target [expr {$target - $advance}] $step]
    if {$both} {
      set all_fast [lsort -real $all_fast]
      puts [format "Clock balance: %s round %d at the fast corner, leaves %.1f to %.1f ps, target %.1f ps, partitions %.1f ps, buffer %.1f ps" \
        $clock $round [lindex $all_fast 0] [lindex $all_fast end] $target_fast [expr {$target_fast - $advance_fast}] $step_fast]
    }

    # A move must bring the leaf nearer the target, and a leaf that gave a
    # buffer back is left alone, so that no leaf swings between two states.
    set moved 0
    set delayed {}
    if {$::clock_balance_route} {
      global_route -start_incremental
    }
    foreach item $means {
      lassign $item net mean sinks mean_fast
      set key [lindex [lsort [lmap iterm $sinks {[$iterm getInst] getName}]] 0]
      if {[dict exists $settled $key]} {
        continue
      }
      set block_leaf [leaf_has_block $sinks]
      set aim [expr {$block_leaf ? $target - $advance : $target}]
      if {$both && $mean_fast ne ""} {
        set aim_fast [expr {$block_leaf ? $target_fast - $advance_fast : $target_fast}]
        set error_slow [expr {$mean - $aim}]
        set error_fast [expr {$mean_fast - $aim_fast}]
        set buffer_fast $step_fast
        set count 0
        set best [expr {max(abs($error_slow), abs($error_fast))}]
        set now $best
        for {set n 1} {$n <= 4} {incr n} {
          set cost [expr {max(abs($error_slow + $n * $step), abs($error_fast + $n * $buffer_fast))}]
          if {$cost < $best} {
            set best $cost
            set count $n
          }
        }
        set back [expr {max(abs($error_slow - $step), abs($error_fast - $buffer_fast))}]
        if {$now > $tolerance && $count >= 1} {
          delay_leaf $net $sinks $count
          lappend delayed [list $sinks $mean $count $mean_fast]
          incr moved
        } elseif {$now > max($tolerance, $step / 2.0) && $back < $now && [undelay_leaf $net $sinks]} {
          dict set settled $key 1
          incr moved
        }
        continue
      }
      set count [expr {min(4, int(round(($aim - $mean) / $step)))}]
      if {$mean < $aim - $tolerance && $count >= 1} {
        delay_leaf $net $sinks $count
        lappend delayed [list $sinks $mean $count ""]
        incr moved
      } elseif {$mean > $aim + max($tolerance, $step / 2.0) && [undelay_leaf $net $sinks]} {
        dict set settled $key 1
        incr moved
      }
    }
    if {$::clock_balance_route} {
      detailed_placement {*}$::env(DPL_ARGS)
      global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS)
    }
    if {$moved == 0} {
      break
    }
  }
  # The global route's estimate leaves the estimator's list of edited nets
  # as it is, and the repairs after it stopped on EST-0104 (inconsistent
  # parasitics state) on that list; the placement estimate empties it.
  if {$::clock_balance_route} {
    estimate_parasitics -placement
    balance_parasitics
  }

  # Partition pins and the leaves still late, for the record
  foreach item $means {
    lassign $item net mean sinks mean_fast
    if {[leaf_has_block $sinks]} {
      puts [format "Clock balance: partition leaf %s at %.1f ps" $net $mean]
      if {$both && $mean_fast ne ""} {
        puts [format "Clock balance: partition leaf %s at %.1f ps at the fast corner" $net $mean_fast]
      }
    }
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $means] 0 4] {
    lassign $item net mean
    if {$mean > $target + $tolerance} {
      puts [format "Clock balance: leaf %s late at %.1f ps" $net $mean]
    }
  }
  if {$both} {
    set timed [lsearch -all -inline -not -exact -index 3 $means ""]
    foreach item [lrange [lsort -real -decreasing -index 3 $timed] 0 4] {
      lassign $item net mean sinks mean_fast
      if {$mean_fast > $target_fast + $tolerance} {
        puts [format "Clock balance: leaf %s late at %.1f ps at the fast corner" $net $mean_fast]
      }
    }
  }
}

# Groups of loads ({x y item}, in database units) no wider than span (half
# perimeter), by halving the widest side of each group in turn
proc halve_groups {loads span} {
  set groups [list $loads]
  while 1 {
    set wide {}
    set next {}
    foreach group $groups {
      set gx [lmap load $group {lindex $load 0}]
      set gy [lmap load $group {lindex $load 1}]
      set width [expr {[tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx]}]
      set height [expr {[tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]}]
      if {$width + $height > $span && [llength $group] > 1} {
        set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend next [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
        lappend wide 1
      } else {
        lappend next $group
      }
    }
    set groups $next
    if {![llength $wide]} {
      return $groups
    }
  }
}

# Clock gates whose loads spread wider than span_um (half perimeter) are
# cloned before the tree is built: the loads are halved into groups no wider
# than the span, the gate keeps the first group and moves to its centre, and
# each other group gets a copy of the gate at its centre, on the same clock,
# enable and test pins. The tree builder then reaches each copy as a sink of
# the tree above, and builds a small tree below it. In top-full-19 one gate
# of each home-agent ingress entry clocked 122 registers spread over up to
# 187 um (half perimeter); the tree builder put three levels of buffers and
# 77 um of wire on average between the gate and a register, and the latest
# of those registers came 14 ps after the latest of the rest at SS and
# 27 ps at FF, where the wires count for more (placement estimates). A gate that clocks other gates is cloned
# after them, so that it groups their copies.
proc clone_clock_gates {span_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set first {}
  set last {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gates 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr gates
      }
    }
    if {$gates} {
      lappend last $inst
    } else {
      lappend first $inst
    }
  }
  set cloned 0
  set copies 0
  foreach inst [concat $first $last] {
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    if {[llength $loads] < 2} {
      continue
    }
    set groups [halve_groups $loads [expr {$span_um * $dbu}]]
    if {[llength $groups] < 2} {
      continue
    }
    set master [$inst getMaster]
    set half_width [expr {[$master getWidth] / 2}]
    set half_height [expr {[$master getHeight] / 2}]
    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group])) - $half_width}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])) - $half_height}]
      if {$index == 0} {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
          $inst setLocation $x $y
        }
        incr index
        continue
      }
      set copy [odb::dbInst_create $block $master "[$inst getName]_clone_$index"]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
      }
      set output [odb::dbNet_create $block "[$net getName]_clone_$index"]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $output
      }
      incr index
      incr copies
    }
    incr cloned
  }
  puts "Clock tree: $cloned clock gates wider than $span_um um cloned, $copies copies"
}

# Leaves whose sinks spread wider than CLOCK_LEAF_SPAN_UM (half perimeter)
# get one buffer per group of sinks, placed among them. The tree builder
# clusters by count, and behind a clock gate the sinks of one leaf can lie
# far apart: the home-agent ingress entry clocks hung 3 to 8 registers over
# up to 46 x 80 um on one buffer, 149 ps of clock-pin slew at TT
# (top-signoff-2). The groups come from halving the spread (fanout.tcl).
# A leaf buffer is cloned, one copy at each group's centre on the same
# input, so that the sinks keep their depth in the tree; a leaf driven
# straight from a clock gate gets a buffer for each group instead.
proc split_spread_leaves {clock span_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  set split 0
  set added 0
  dict for {name sinks} [clock_leaves $clock] {
    if {[leaf_has_block $sinks]} {
      continue
    }
    set loads {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread <= $span_um * $dbu} {
      continue
    }
    set groups [halve_groups $loads [expr {$span_um * $dbu}]]
    set net [$block findNet $name]
    set driver [clock_driver $net]
    set feed $net
    set group_master $master
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $sinks $iterm] < 0} {
        incr others
      }
    }
    if {$driver ne "" && [is_clock_buffer [$driver getInst]] && !$others && ![llength [$net getBTerms]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
      set group_master [[$driver getInst] getMaster]
    }
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set buffer_name "clock_group_[incr ::clock_group_count]"
      set buffer [odb::dbInst_create $block $group_master $buffer_name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${buffer_name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $output
      }
      incr added
    }
    # A cloned buffer left without loads goes
    if {$feed ne $net} {
      set buffer [$driver getInst]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    incr split
  }
  puts "Clock tree: $clock, $split leaves wider than $span_um um split with $added buffers"
}

# Clock buffers moved to the centre of their loads, from the leaves up to
# the first clock gate or port. The tree builder leaves a buffer at its
# branch point, and behind a clock gate that point can lie far from the
# loads: in top-full-7 a leaf buffer of lane 0's home-agent ingress stood
# 48 um north of its ten registers (up to 67 ps of clock-pin slew at TT),
# and the buffer above the 17 leaf buffers of one write-data beat stood
# 30 um off them, where the routed net read 256 ps of slew at SS against
# 69 ps on placement estimates and its registers came 66 ps late. Only the
# tree builder's buffers and the split leaves' move (clkbuf_*, clock_group_*);
# a buffer that drives a partition or SRAM pin, or whose centre would fall
# on a macro, stays. The tree builder's dummy loads (clkload*) carry no
# clock pin and do not count in the centre: in top-full-8 one of them pulled
# the centre of a leaf's loads onto an SRAM, and the leaf's buffer stayed
# 30 to 46 um from its HDM decoder registers (81.7 ps of clock-pin slew at
# TT in top-signoff-5). Moving such buffers to the nearest point beside the
# macro instead (top-full-10) stretched the upper nets above them and
# made hold on the global route 88.8 ps worse.
proc recenter_clock_buffers {clock limit_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set level {}
  dict for {name sinks} [clock_leaves $clock] {
    set driver [clock_driver [$block findNet $name]]
    if {$driver ne "" && [is_clock_buffer [$driver getInst]]} {
      lappend level [$driver getInst]
    }
  }
  set seen [dict create]
  set moved 0
  set distance 0
  while {[llength $level]} {
    set next {}
    foreach inst $level {
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set parent [clock_driver [[$inst findITerm A] getNet]]
      if {$parent ne "" && [is_clock_buffer [$parent getInst]]} {
        lappend next [$parent getInst]
      }
      if {![string match clkbuf_* $name] && ![string match clock_group_* $name]} {
        continue
      }
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      set loads {}
      set fixed 0
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set fixed 1
        }
        if {[string match clkload* [[$iterm getInst] getName]]} {
          continue
        }
        lappend loads [[$iterm getInst] getBBox]
      }
      if {$fixed || ![llength $loads]} {
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap box $loads {expr {([$box xMin] + [$box xMax]) / 2}}]] / double([llength $loads]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap box $loads {expr {([$box yMin] + [$box yMax]) / 2}}]] / double([llength $loads]))}]
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set offset [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$offset <= $limit} {
        continue
      }
      set on_macro 0
      foreach macro $macros {
        if {$x >= [$macro xMin] && $x <= [$macro xMax] && $y >= [$macro yMin] && $y <= [$macro yMax]} {
          set on_macro 1
        }
      }
      if {$on_macro} {
        continue
      }
      $inst setLocation [expr {$x - ($cx - [$box xMin])}] [expr {$y - ($cy - [$box yMin])}]
      incr moved
      set distance [expr {$distance + $offset}]
    }
    set level $next
  }
  puts "Clock tree: $clock, $moved buffers moved to the centre of their loads, [format %.0f [expr {$distance / double($dbu)}]] um in all"
}

# Repeated trunk from a clock port to a partition's clock pin. It runs from
# the port to the trunk row (the strip above the partitions), along the row
# with one buffer every spacing, and to the pin. A pin on the partition's
# north edge gets its last buffer just above it. A pin on a side edge lies
# in a channel that is closed to placement except for the clock islands
# that the floorplan left open (block property clock_islands): the trunk
# takes one buffer in each island on its way down, the last one beside the
# pin, so that no trunk net runs more than an island pitch down a channel.
proc clock_trunk {port iterm spacing row_y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set from [[$block findBTerm $port] getBBox]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # Islands in the channel beside the pin, from the row down
  set islands {}
  set property [odb::dbStringProperty_find $block clock_islands]
  if {$property ne "NULL"} {
    foreach box [$property getValue] {
      lassign $box x0 y0 x1 y1
      if {$x0 - $dbu <= $pin_x && $pin_x <= $x1 + $dbu && min($y0, $pin_y) < $row_y} {
        lappend islands [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      }
    }
  }
  set islands [lsort -integer -decreasing -index 1 $islands]

  # Corner points of the path and the buffers along it
  set entry_x [expr {[llength $islands] ? [lindex $islands 0 0] : $pin_x}]
  set points [list [list [$from xMin] [$from yMin]] [list [$from xMin] $row_y] [list $entry_x $row_y]]
  set places {}
  set carried 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set along [expr {$spacing * $dbu - $carried}]
    while {$along < $length} {
      set fraction [expr {$along / double($length)}]
      lappend places [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
      set along [expr {$along + $spacing * $dbu}]
    }
    set carried [expr {$length - ($along - $spacing * $dbu)}]
  }
  if {[llength $islands]} {
    lappend places {*}$islands
  } else {
    set top [[[$iterm getInst] getBBox] yMax]
    lappend places [list $pin_x [expr {$pin_y >= $top - $dbu ? $top + 2 * $dbu : $pin_y}]]
  }

  set net [[$block findBTerm $port] getNet]
  foreach place $places {
    set name "clock_trunk_[incr ::clock_trunk_count]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $iterm connect $net
  return [llength $places]
}
