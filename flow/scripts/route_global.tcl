# Global route

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $project_root/flow/scripts/route_setup.tcl
open_corners $run_dir/cts.odb 1
set block [ord::get_db_block]
file mkdir $run_dir/reports
set report $run_dir/reports/route_global.rpt

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_wire_rc -clock -layer M5

# Route, and stop on any overflow
progress "global_route"
pin_access
global_route -congestion_iterations 50 -congestion_report_file $run_dir/reports/congestion.rpt -verbose

# Report timing from the global routes
estimate_parasitics -global_routing
file delete $report
foreach corner {ss ff} {
  report_line $report "before repair at $corner: setup [format %.1f [worst_slack_at $corner max]] ps, hold [format %.1f [worst_slack_at $corner min]] ps"
}
report_line $report "before repair tns at ss: [format %.1f [tns_at ss]] ps"

# Repair on the global routes, then route every net again. Incremental
# routing during repair stopped with an edge usage of 65535 (GRT-0229) at
# the same place twice, so the repair times the new nets by estimate and a
# second full global route follows.
progress "repair on the global routes"
# Keep 20% of slew in hand, because the routed wires of run route-4 took 55
# pins over the limit by up to 12% where the global routes had met it
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
set before [llength [$block getInsts]]
repair_hold $hold_margin $scan_hold_margin
report_line $report "hold buffers inserted: [expr {[llength [$block getInsts]] - $before}]"
report_hold_buffers $report
detailed_placement
check_placement -verbose
progress "second global_route"
global_route -congestion_iterations 50 -congestion_report_file $run_dir/reports/congestion.rpt -verbose

# Check antennas. The ASAP7 technology LEF has no antenna rules and the
# library no diode, so repair runs only if the check finds anything.
progress "antennas"
set antennas [check_antennas -report_file $run_dir/reports/antennas.rpt]
report_line $report "antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas
  global_connect
}

# Report timing after repair
progress "timing report"
estimate_parasitics -global_routing
foreach corner {ss ff} {
  report_line $report "after repair at $corner: setup [format %.1f [worst_slack_at $corner max]] ps, hold [format %.1f [worst_slack_at $corner min]] ps"
}
report_line $report "after repair tns at ss: [format %.1f [tns_at ss]] ps"
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
report_design_area

puts "route_global: write $::env(STAGE_DB)"
write_db $::env(STAGE_DB)
