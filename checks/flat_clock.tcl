# Flat core_clk insertion and skew over every flop, SRAM and register-file clock pin of both levels, and the insertion of every other clock that enters at a top port, one corner per session
set ::load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Limits of the specification (Alphecca-CQT design plan, section Targets), in ps
set skew_limit 100.0
set insertion_limit 595.0

set corner $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
set blocks $::env(CHECK_BLOCKS)
set summary $out_dir/$corner.summary
file mkdir $out_dir
file delete $summary

# Early and late arrival of the clock's rising edge at a pin, in seconds
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [$clock time rise]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq [get_name $clock]} {
        dict lappend times $side [expr {[$path arrival] - $edge_time}]
      }
    }
    $paths finish
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    return {}
  }
  list [tcl::mathfunc::min {*}[dict get $times min]] [tcl::mathfunc::max {*}[dict get $times max]]
}

if {[catch {
  # macro kinds and expected clock pins
  set macro_kinds [dict create]
  foreach master $::env(CHECK_SRAMS) {
    dict set macro_kinds $master sram
  }
  foreach master $::env(CHECK_REGFILES) {
    dict set macro_kinds $master regfile
  }
  set expected [dict create top {sram 0 regfile 0} partition {sram 0 regfile 0}]
  foreach item $::env(CHECK_MACRO_PINS) {
    if {![regexp {^(top|partition)/(sram|regfile)=(\d+)$} $item -> level kind count]} {
      error "cannot read '$item' in CHECK_MACRO_PINS"
    }
    dict set expected $level $kind $count
  }

  load_flat func
  set_cmd_units -time ps
  set clock [sta::find_clock core_clk]
  if {$clock eq "NULL"} {
    error "no clock core_clk in the func SDC"
  }
  if {![$clock is_propagated]} {
    error "core_clk is not propagated"
  }
  sta::worst_slack_cmd max

  # sinks
  # all_registers returns a register file's rclk but not its wclk, so every clock pin of
  # a memory macro is taken from its Liberty view, whether a clock reaches it or not.
  # Clock gates are no sinks.
  set memory_cells {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_memory]} {
      lappend memory_cells [get_name $cell]
    }
  }
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $memory_cells} {
      lappend sinks [get_full_name $pin] $pin flop
    }
  }
  set unclocked {}
  foreach instance [sta::network_leaf_instances] {
    set master [[$instance cell] name]
    if {$master ni $memory_cells} {
      continue
    }
    if {![dict exists $macro_kinds $master]} {
      error "[get_full_name $instance] is a $master, which is in neither CHECK_SRAMS nor CHECK_REGFILES"
    }
    set ports [[$instance liberty_cell] liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {![get_property $port is_clock]} {
        continue
      }
      set name [get_full_name $instance]/[get_name $port]
      set pin [$instance find_pin [get_name $port]]
      if {$pin eq "NULL"} {
        lappend unclocked $name
      } else {
        lappend sinks $name $pin [dict get $macro_kinds $master]
      }
    }
    $ports finish
  }

  # arrivals
  # The arrival of a sink is the midpoint of its early and late arrival, so that the
  # 5% OCV derates of the timing checks do not count as tree skew. Flops of ring_clk
  # alone are left out of the skew, but a macro clock pin off core_clk is an error.
  # The insertion limit holds from every top clock port, so the flops of another
  # clock that enters at a port of the top (ring_clk) are timed for insertion alone.
  set port_clocks [dict create]
  foreach other [all_clocks] {
    set name [get_name $other]
    if {$name eq "core_clk"} {
      continue
    }
    set sources [get_property $other sources]
    if {[llength $sources] && [llength [get_ports -quiet [lmap source $sources { get_full_name $source }]]] == [llength $sources]} {
      dict set port_clocks $name $other
    }
  }
  set other_arrivals [dict create]
  set arrivals {}
  set other_clocks 0
  foreach {name pin kind} $sinks {
    set clocks [lmap other [get_property $pin clocks] { get_name $other }]
    if {"core_clk" ni $clocks} {
      if {$kind eq "flop" && [llength $clocks]} {
        incr other_clocks
        foreach other $clocks {
          if {[dict exists $port_clocks $other]} {
            set times [clock_arrival $pin [dict get $port_clocks $other]]
            if {![llength $times]} {
              lappend unclocked "$name ($other)"
              continue
            }
            lassign $times early late
            dict lappend other_arrivals $other [list [sta::time_sta_ui [expr {($early + $late) / 2}]] $name]
          }
        }
      } else {
        lappend unclocked $name
      }
      continue
    }
    set times [clock_arrival $pin $clock]
    if {![llength $times]} {
      lappend unclocked $name
      continue
    }
    lassign $times early late
    set level [lindex [split $name /] 0]
    if {$level ni $blocks} {
      set level top
    }
    lappend arrivals [list [sta::time_sta_ui [expr {($early + $late) / 2}]] $name $level $kind]
  }
  if {[llength $unclocked]} {
    error "[llength $unclocked] flop or macro clock pins without a propagated rising edge of core_clk, first [lindex $unclocked 0]"
  }
  if {![llength $arrivals]} {
    error "no clock pin on core_clk"
  }
} message]} {
  write_summary $summary [list "FAIL flat_clock $corner: [lindex [split $message \n] 0]"]
  exit 1
}

# groups
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set groups [dict create]
set totals [dict create flop 0 sram 0 regfile 0]
foreach arrival $arrivals {
  lassign $arrival time name level kind
  dict lappend groups [list $level $kind] $time
  if {$level ne "top"} {
    dict lappend groups [list partitions $kind] $time
  }
  dict incr totals $kind
}

# report
# Every level must have flops and exactly its expected macro clock pins. The
# partitions rows sum the copies and add no failure of their own.
set labels {flop flops sram SRAMs regfile "register files"}
set nouns {sram SRAM regfile register-file}
set failures {}
set report [open $out_dir/$corner.rpt w]
puts $report "core_clk arrival at $corner, func mode, midpoint of early and late (ps)"
puts $report "$other_clocks flop clock pins on other clocks only are left out of the skew; those of another top clock port are timed for insertion (last rows).\n"
puts $report [format "%-10s %-14s %6s %8s %8s %8s %8s" level sinks pins expected earliest latest spread]
set levels [concat top $blocks [expr {[llength $blocks] ? "partitions" : ""}]]
foreach level $levels {
  foreach kind {flop sram regfile} {
    set times {}
    if {[dict exists $groups [list $level $kind]]} {
      set times [dict get $groups [list $level $kind]]
    }
    set count [llength $times]
    if {$kind eq "flop"} {
      set want -
      if {!$count && $level ne "partitions"} {
        lappend failures "no flop clock pins of core_clk in $level"
      }
    } else {
      set want [dict get $expected [expr {$level eq "top" ? "top" : "partition"}] $kind]
      if {$level eq "partitions"} {
        set want [expr {$want * [llength $blocks]}]
      }
      if {$count != $want && $level ne "partitions"} {
        lappend failures "$count of $want [dict get $nouns $kind] clock pins found in $level"
      }
      if {!$count && !$want} {
        continue
      }
    }
    if {$count} {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set figures [format "%8.1f %8.1f %8.1f" $low $high [expr {$high - $low}]]
    } else {
      set figures [format "%8s %8s %8s" - - -]
    }
    puts $report [format "%-10s %-14s %6d %8s %s" $level [dict get $labels $kind] $count $want $figures]
  }
}
foreach other [dict keys $port_clocks] {
  if {![dict exists $other_arrivals $other]} {
    lappend failures "no flop clock pins of $other, a clock of a top port"
    continue
  }
  set times [lsort -real -index 0 [dict get $other_arrivals $other]]
  puts $report [format "%-10s %-14s %6d %8s %8.1f %8.1f %8.1f" $other "flops (all)" [llength $times] - \
    [lindex $times 0 0] [lindex $times end 0] [expr {[lindex $times end 0] - [lindex $times 0 0]}]]
  dict set other_arrivals $other $times
}
puts $report "\nearliest sinks"
foreach arrival [lrange $arrivals 0 9] {
  puts $report [format "%8.1f  %s" {*}[lrange $arrival 0 1]]
}
puts $report "\nlatest sinks"
foreach arrival [lreverse [lrange $arrivals end-9 end]] {
  puts $report [format "%8.1f  %s" {*}[lrange $arrival 0 1]]
}
close $report

if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %.0f, from %s to %s" $skew $skew_limit $earliest_pin $latest_pin]
}
if {$latest > $insertion_limit} {
  lappend failures [format "insertion %.1f ps at %s over %.0f" $latest $latest_pin $insertion_limit]
}
set others ""
dict for {other times} $other_arrivals {
  lassign [lindex $times end] other_latest other_pin
  append others [format "; %s insertion %.1f to %.1f ps, latest %s" $other [lindex $times 0 0] $other_latest $other_pin]
  if {$other_latest > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps at %s over %.0f" $other $other_latest $other_pin $insertion_limit]
  }
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set line [format "%s flat_clock %s: %d flop, %d SRAM and %d register-file clock pins, insertion %.1f to %.1f ps, skew %.1f ps, latest %s, earliest %s%s" \
  $verdict $corner {*}[dict values $totals] $earliest $latest $skew $latest_pin $earliest_pin $others]
write_summary $summary [concat [list $line] [lmap failure $failures { string cat "  " $failure }]]
exit [expr {$verdict eq "FAIL"}]
