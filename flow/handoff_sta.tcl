# Link of a hand-off netlist in OpenSTA, and its SDC read back
set top $::env(HANDOFF_TOP)
set netlist $::env(HANDOFF_NETLIST)

# Cells
# The kit's SIMPLE libraries give a few cells a timing group on an output pin,
# which the timer skips with a warning.
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Link
# A module that no netlist defines becomes a black box with only a warning,
# so every leaf must have a Liberty cell and the warnings are read back.
sta::redirect_string_begin
set failed [catch {
  read_verilog $netlist
  link_design $top
} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error "link of $top in $netlist: $message"
}
set leaves 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[sta::get_full_name $instance] ([[$instance cell] name])"
  }
}
if {[llength $unlinked]} {
  error "link of $top in $netlist: [llength $unlinked] of $leaves leaf instances without a Liberty cell, first [lindex $unlinked 0]"
}
if {!$leaves} {
  error "link of $top in $netlist: no leaf instance"
}

foreach line [split $text \n] {
  if {[regexp {^Warning.*(not found|black box)} $line]} {
    error "link of $top in $netlist: $line"
  }
}

set blocks {}
foreach instance [get_cells *] {
  if {![$instance is_leaf]} {
    lappend blocks "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
set hierarchy [expr {[llength $blocks] ? "[llength $blocks] hierarchical instances [join $blocks {, }]" : "no hierarchical instance"}]
puts "PASS handoff link $top: $leaves leaf instances, every one with a Liberty cell, $hierarchy"

# Constraints read back
# Every object that the SDC names must be found on this netlist.
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
  sta::redirect_string_begin
  set failed [catch {
    read_sdc $::env(HANDOFF_SDC)
  } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "read of $::env(HANDOFF_SDC): $message"
  }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings} {
    error "read of $::env(HANDOFF_SDC): $warnings warnings, first [lindex [regexp -inline -line {^Warning.*$} $text] 0]"
  }
  puts "PASS handoff sdc $::env(HANDOFF_SDC): read on $netlist with no warning, [llength [all_clocks]] clocks"
}
exit
