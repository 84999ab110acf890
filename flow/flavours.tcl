# Threshold-voltage flavours of a cell for the swap ECOs (flow/eco.tcl,
# flow/eco_clock.tcl): the flavours that REPAIR_VT allows, slowest first

set flavours {R L SL}
set allowed {}
foreach vt {R L SL} name {RVT LVT SLVT} {
  if {[lsearch $::env(REPAIR_VT) $name] >= 0} {
    lappend allowed $vt
  }
}

# The same cell one flavour faster (step 1) or slower (step -1), or ""
proc flavour_of {master step} {
  global flavours allowed
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $flavours $vt] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set other [lindex $flavours $index]
  if {[lsearch $allowed $other] < 0 || [[ord::get_db] findMaster $stem$other] eq "NULL"} {
    return ""
  }
  return $stem$other
}
