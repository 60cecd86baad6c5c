# Timing ECO on the routed database

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $project_root/flow/scripts/route_setup.tcl
source $project_root/flow/scripts/fill.tcl
open_corners $run_dir/routed.odb 1
set block [ord::get_db_block]
file mkdir $run_dir/reports
set report $run_dir/reports/eco.rpt
file delete $report

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Report timing from a SPEF at both corners
proc report_routed {label spef} {
  global report
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  foreach corner {ss ff} {
    report_line $report "$label at $corner: setup [format %.1f [worst_slack_at $corner max]] ps,\
      hold [format %.1f [worst_slack_at $corner min]] ps"
  }
  report_line $report "$label tns at ss: [format %.1f [tns_at ss]] ps"
  report_line $report "$label slew violations: [sta::max_slew_violation_count]"
  report_line $report "$label capacitance violations: [sta::max_capacitance_violation_count]"
}

# Connections of every signal net, to find the nets that the repair changes
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

report_routed before $run_dir/eco_before.spef

# The repair is off. In run route-4 the detailed router stopped in the third
# pass of the ECO with DRT-1231 (no access point for the scan-enable pin of a
# flop after legalization), 45 minutes into the stage. Until that is found,
# the routed database goes on unchanged and its timing misses are listed.
set eco_repair 0
if {!$eco_repair} {
  report_line $report "repair off, database unchanged"
  file copy -force $run_dir/routed.odb $::env(STAGE_DB)
  # The copy keeps the routed database's date; give it the stage's own, or
  # make would run the stage again
  file mtime $::env(STAGE_DB) [clock seconds]
  exit
}
if {[worst_slack_at ss max] >= 0.0 && [worst_slack_at ss min] >= 0.0 && [worst_slack_at ff min] >= 0.0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  report_line $report "no violation, database unchanged"
  file copy -force $run_dir/routed.odb $::env(STAGE_DB)
  # The copy keeps the routed database's date; give it the stage's own, or
  # make would run the stage again
  file mtime $::env(STAGE_DB) [clock seconds]
  exit
}

# Repair on the extracted parasitics, with new nets by estimate. Cells that
# the repair leaves alone are locked, so that legalization moves only new
# and resized cells.
progress "repair"
set before [net_signatures]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set count [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
report_line $report "hold buffers inserted: [expr {[llength [$block getInsts]] - $count}]"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute every net whose pins changed or moved
set after [net_signatures]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
report_line $report "nets rerouted: $rerouted"

# Route globally again for the guides of the changed nets. Incremental
# global routing stopped on the saved routes (GRT-0703), and a full pass
# takes about a minute. The detailed router keeps the wires of every net
# that still has them.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
pin_access
global_route -congestion_iterations 50 -congestion_report_file $run_dir/reports/eco_congestion.rpt -verbose

# Route the changed nets. V9 gets the router-only default via, as in the
# routing stage.
set tech [[ord::get_db] getTech]
if {[$tech findVia V9_ROUTER_ONLY] eq "NULL"} {
  set via [odb::dbTechVia_create $tech V9_ROUTER_ONLY]
  foreach layer {M7 V9 Pad} {
    odb::dbBox_create $via [$tech findLayer $layer] -16 -16 16 16
  }
  $via setDefault
}
progress "detailed_route"
detailed_route -output_drc $run_dir/reports/eco_drc.rpt -verbose 1
report_line $report "router violations: [drt::detailed_route_num_drvs]"

# Fill and connect the supplies of the new cells
filler_placement $fill_cells
global_connect
check_placement -verbose

puts "eco: write $::env(STAGE_DB)"
write_db $::env(STAGE_DB)

# Report timing from the new wires, after the database is written
progress "extract_parasitics"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/eco_after.spef
report_routed after $run_dir/eco_after.spef
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
