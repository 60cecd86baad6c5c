# Detailed route of the changed nets on a routed database

# Take the clock tree's non-default rules off the nets while the router
# runs, and put them back after. With them on, the router read 72 spacing
# violations between kept clock wires and their neighbours on M1 and M2 all
# over route-11's final database, which sign-off's check by the technology
# LEF's rules finds clean, and spent its iterations ripping up kept nets
# there. The changed nets have no such rule.
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  }
  return $lengths
}

# Route, and list the kept nets whose wires the router changed too
proc route_changed_nets {drc_report changed} {
  set before [wire_lengths]
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 -droute_end_iter 24
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  if {![design_is_routed]} { error "[file rootname [file tail [info script]]]: some nets are not routed" }
  set others {}
  dict for {name length} [wire_lengths] {
    if {[dict exists $changed $name] || ![dict exists $before $name] || [dict get $before $name] == $length} continue
    lappend others $name
  }
  return [list [drt::detailed_route_num_drvs] $others]
}
