# Global placement and scan stitching
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl
load_stage floorplan
restrict_cells $::env(PLACE_VT)

# Port buffers
buffer_ports

# Port buffers held at their pins (PORT_BUFFERS_AT_PINS, the top)
# A port's buffer lies anywhere on the straight line between its pin and
# its logic for the same wire length, and the resizer leaves the net between
# buffer and pin alone. At the top the placer put write-data output buffers
# beside their registers, about 250 um from their pins: 1.4 ns of slew at
# the pin on placement parasitics (top-full-6, clock stage). Each buffer
# stands beside its pin, fixed through global placement so that its logic is
# drawn towards the pin; the legalizer places it after.
#
# A pin on the south edge under a partition (PORT_BUFFERS_BEYOND_BLOCKS):
# its buffer stands instead at the partition's north edge, above the pin,
# and drives the wire over the partition on M7 straight to the pin. Beside
# the pin, in the south margin, the buffer of a write-data output drew its
# net from the strip down a channel on M3 or M5: in top-full-12 603 of the
# 638 nets behind the slew misses at sign-off ran so, from the strip to
# repeaters and port buffers in the south margin.
set beyond_block_gap [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
# The lowest partition wholly above the point (x, y), or ""
proc partition_above {x y} {
  set found ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y < [$box yMin] &&
        ($found eq "" || [$box yMin] < [[$found getBBox] yMin])} {
      set found $inst
    }
  }
  return $found
}
proc block_above_pin {x y} {
  if {!$::env(PORT_BUFFERS_BEYOND_BLOCKS)} {
    return ""
  }
  return [partition_above $x $y]
}
# A port of the partition itself (its link-layer requests, credits and taps)
# keeps its buffer at the pin, right below the partition's own pin
proc buffer_reaches {buffer block} {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $block} {
        return 1
      }
    }
  }
  return 0
}
proc beyond_block_master {master} {
  set name [$master getName]
  if {![regsub {^BUF[^_]*_} $name "$::env(PORT_BUFFER_BEYOND_BLOCKS)_" name]} {
    error "port buffers: no drive of $name"
  }
  set new [[ord::get_db] findMaster $name]
  if {$new eq "NULL"} {
    error "port buffers: no cell $name"
  }
  return $new
}
# Output registers at their pins (OUTPUT_REGISTERS_AT_PINS, port name
# patterns): the register that drives a named output port through its port
# buffer, and at most two inverters or buffers, is held beside the buffer,
# two rows further from the edge, so that the long wire of such a path lies
# on the register's input, with the whole cycle, and not between register
# and pin, where the link layer takes 530 ps of the 1,176 ps. The
# write-data output registers are the RTL's output registers at the port's
# south edge. Left to the placer they stand by the write-data buffers'
# logic, 190 to 445 um from their pins (ll2 and ll3 at 381 and 384 um on
# average), and their wires run down the channels, which have no cell
# rows; the worst of them then has no setup margin on placement estimates
# and none after routing. flow/config.mk holds none at present, and says
# why.
proc output_register_at_pin {name} {
  foreach pattern $::env(OUTPUT_REGISTERS_AT_PINS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc register_behind {buffer} {
  set inst $buffer
  for {set step 0} {$step < 3} {incr step} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
  return ""
}
proc hold_register_inward {register bterm x y height core} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set gap [expr {2 * $height}]
  set width [[$register getMaster] getWidth]
  set reg_height [[$register getMaster] getHeight]
  set above ""
  if {$::env(OUTPUT_REGISTERS_ABOVE_BLOCKS)} {
    set above [partition_above [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$above ne ""} {
    set y [expr {[[$above getBBox] yMax] + $gap}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set y [expr {$y + $gap}]
  } elseif {[$box xMin] <= [$die xMin]} {
    set x [expr {$x + $gap}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set x [expr {$x - $gap}]
  } else {
    set y [expr {$y - $gap}]
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $reg_height)}]
  $register setLocation $x $y
  $register setPlacementStatus FIRM
}
proc hold_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set held {}
  set beyond 0
  set registers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set block_above [block_above_pin $pin_x $pin_y]
    if {$block_above ne "" && [buffer_reaches $inst $block_above]} {
      set block_above ""
    }
    if {$block_above ne ""} {
      # Beyond the block: the buffer drives the wire over it
      $inst swapMaster [beyond_block_master [$inst getMaster]]
      set pin_y [expr {[[$block_above getBBox] yMax] + $::beyond_block_gap}]
      incr beyond
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    if {$block_above eq "" && [output_register_at_pin [$bterm getName]]} {
      set register [register_behind $inst]
      if {$register ne ""} {
        hold_register_inward $register $bterm $x $y $height $core
        lappend held $register
        incr registers
      }
    }
  }
  puts "Port buffers: [expr {[llength $held] - $registers}] held at their pins, $beyond of them beyond a partition, $registers output registers held with them"
  return $held
}
set held_buffers {}
if {$::env(PORT_BUFFERS_AT_PINS)} {
  set held_buffers [hold_port_buffers]
}

# Placement
# The placer's own timing repairs are undone after each step, so that the
# netlist leaves this stage as synthesized and all repair happens once,
# after the fanout trees are built.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow 0
foreach inst $held_buffers {
  $inst setPlacementStatus PLACED
}

# Scan chains by location, one clock domain each
scan_stitch $reports/scan_chains.rpt $out/scan_chains.txt
global_connect

# Checks
check_constraints
check_macros
check_supplies 0
estimate_parasitics -placement
report_metrics global_place

save_stage global_place
