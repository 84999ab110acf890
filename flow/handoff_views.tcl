# Hand-off views of one level from its final database: abstract, Liberty or SDC
source $::env(FLOW_DIR)/load.tcl
set view $::env(HANDOFF_VIEW)
set target $::env(HANDOFF_TARGET)

# Outline as rectangles, for the abstract check
# The top is an L, so each slab between two outline y coordinates is cut at
# the vertical edges that cross it.
proc outline_rectangles {block} {
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point x] [$point y]]
  }
  if {[lindex $corners 0] ne [lindex $corners end]} {
    lappend corners [lindex $corners 0]
  }
  set ys [lsort -integer -unique [lmap corner $corners { lindex $corner 1 }]]
  set rectangles {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set xs {}
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
        lappend xs $x0
      }
    }
    foreach {left right} [lsort -integer $xs] {
      lappend rectangles [list $left $bottom $right $top]
    }
  }
  return $rectangles
}

# Area of a box inside the outline
proc covered_area {box rectangles} {
  lassign $box x0 y0 x1 y1
  set area 0
  foreach rectangle $rectangles {
    lassign $rectangle left bottom right top
    set width [expr {min($x1, $right) - max($x0, $left)}]
    set height [expr {min($y1, $top) - max($y0, $bottom)}]
    if {$width > 0 && $height > 0} {
      incr area [expr {$width * $height}]
    }
  }
  return $area
}

# Abstract read back against the layout
# Every obstruction and pin shape must lie inside the outline, every signal
# pin must touch an outline edge, and its shapes and layers must be those of
# the block's own pin.
proc check_abstract {lef block} {
  set rectangles [outline_rectangles $block]
  set loaded [lmap library [[ord::get_db] getLibs] { $library getName }]
  read_lef -library $lef
  set master NULL
  foreach library [[ord::get_db] getLibs] {
    if {[$library getName] ni $loaded} {
      set master [$library findMaster [$block getName]]
    }
  }
  if {$master eq "NULL"} {
    error "abstract: $lef has no macro [$block getName]"
  }
  set failures {}
  set count 0
  foreach box [$master getObstructions] {
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[covered_area $shape $rectangles] != [$box getDX] * [$box getDY]} {
      lappend failures "obstruction on [[$box getTechLayer] getName] at $shape leaves the outline"
    }
    incr count
  }
  if {!$count} {
    lappend failures "no obstruction"
  }

  set corners {}
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [$point x] [$point y]
  }
  lappend corners {*}[lrange $corners 0 1]

  set pins 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $shapes]} {
      lappend failures "pin $name has no shape"
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {[covered_area [lrange $shape 1 4] $rectangles] != ($x1 - $x0) * ($y1 - $y0)} {
        lappend failures "pin $name on $layer at [lrange $shape 1 4] leaves the outline"
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins

    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend failures "pin $name is no port of the layout"
      continue
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $placed] ne [lsort $shapes]} {
      lappend failures "pin $name has [lsort $shapes], the layout [lsort $placed]"
    }

    set on_edge 0
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      foreach {ax ay} [lrange $corners 0 end-2] {bx by} [lrange $corners 2 end] {
        if {$ax == $bx && ($x0 == $ax || $x1 == $ax) && $y0 >= min($ay, $by) && $y1 <= max($ay, $by)} {
          set on_edge 1
        }
        if {$ay == $by && ($y0 == $ay || $y1 == $ay) && $x0 >= min($ax, $bx) && $x1 <= max($ax, $bx)} {
          set on_edge 1
        }
      }
    }
    if {!$on_edge} {
      lappend failures "pin $name at [lrange [lindex $shapes 0] 1 4] is on no outline edge"
    }
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$pins != $ports} {
    lappend failures "$pins signal pins for $ports signal ports of the layout"
  }

  if {[llength $failures]} {
    puts [join [lrange $failures 0 19] \n]
    error "abstract: [llength $failures] faults in $lef, first: [lindex $failures 0]"
  }
  puts "abstract: $lef has $pins signal pins on the outline's edges and $count obstructions inside [llength $rectangles] outline rectangles"
}

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# Check of a given abstract, for the bad-input case
if {$view eq "check_lef"} {
  check_abstract $target $block
  exit
}

# Abstract
# The tool blocks each used layer over the whole bounding box, which at the
# top would cover the notch, so every obstruction is clipped to the outline.
if {$view eq "lef"} {
  set raw $::env(HANDOFF_WORK)/[file tail [file rootname $target]]_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set channel [open $raw]
  set text [string map [list "\\\[" "\[" "\\\]" "\]"] [read $channel]]
  close $channel

  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\nEND [$block getName]\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "abstract: no obstruction section in $raw"
  }
  set units [$block getDbUnitsPerMicron]
  set rectangles [outline_rectangles $block]
  set obstructions "\n  OBS"
  foreach line [split [string range $text $start+7 $end] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      append obstructions "\n    LAYER $layer ;"
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
      foreach rectangle $rectangles {
        lassign $rectangle left bottom right top
        set clipped [list [expr {max([lindex $box 0], $left)}] [expr {max([lindex $box 1], $bottom)}] \
          [expr {min([lindex $box 2], $right)}] [expr {min([lindex $box 3], $top)}]]
        if {[lindex $clipped 2] > [lindex $clipped 0] && [lindex $clipped 3] > [lindex $clipped 1]} {
          set microns [lmap value $clipped { regsub {\.?0+$} [format %.6f [expr {$value / double($units)}]] {} }]
          append obstructions "\n     RECT  [join $microns { }] ;"
        }
      }
    } elseif {[string trim $line] ne ""} {
      error "abstract: unexpected obstruction line '$line' in $raw"
    }
  }
  set text "[string range $text 0 $start-1]$obstructions[string range $text $end end]"

  set channel [open $target.tmp w]
  puts -nonewline $channel $text
  close $channel
  check_abstract $target.tmp $block
  file rename -force $target.tmp $target
  exit
}

# Parasitics of the sign-off, one file for each corner loaded
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Constraints resolved on the layout
# Read on the extracted layout with the tree built, so that each port delay
# refers to the register nearest the mean clock arrival at every corner.
if {$view eq "sdc"} {
  set ::clock_tree_built 1
  if {$::env(HANDOFF_MODEL)} {
    set ::writing_timing_model 1
  }
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $target.tmp

  # Commands that each corner's copy of a library repeats word for word are
  # kept once. The timing model takes no driving cell, so the model's copy
  # drops them.
  set channel [open $target.tmp]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set kept {}
  set seen {}
  set command ""
  set repeated 0
  set dropped 0
  foreach line $lines {
    append command $line \n
    if {[string index $line end] eq "\\"} {
      continue
    }
    if {$::env(HANDOFF_MODEL) && [regexp {^\s*set_driving_cell\s} $command]} {
      incr dropped
    } elseif {![string match #* $command] && [dict exists $seen $command]} {
      incr repeated
    } else {
      dict set seen $command 1
      append kept $command
    }
    set command ""
  }
  puts "sdc: $repeated repeated commands and $dropped driving cells left out"
  set channel [open $target.tmp w]
  puts -nonewline $channel $kept
  close $channel
  file rename -force $target.tmp $target
  exit
}

# Timing model of one corner
# One corner is loaded in each session, because with several the fast
# view gets the slow delays.
if {$view eq "lib"} {
  if {[llength $::env(CORNERS)] != 1} {
    error "lib: one corner for each session, not $::env(CORNERS)"
  }
  read_sdc $::env(HANDOFF_SDC)
  write_timing_model -library_name [file rootname [file tail $target]] -cell_name [$block getName] $target.tmp

  # Bus bits written with escaped brackets, which the netlists do not use
  set channel [open $target.tmp]
  set text [string map [list "\\\[" "\[" "\\\]" "\]"] [read $channel]]
  close $channel
  if {![regexp {\n    bus\(} $text]} {
    error "lib: $target.tmp has no bus groups"
  }
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
  file delete $target.tmp
  exit
}

error "unknown view $view"
