# Detailed route

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $project_root/flow/scripts/route_setup.tcl
source $project_root/flow/scripts/fill.tcl
read_db $run_dir/grt.odb
file mkdir $run_dir/reports
set report $run_dir/reports/route.rpt

# Route on the global routes of the previous stage
if {![grt::have_routes]} { error "route: grt.odb holds no global routes" }

progress "detailed_route"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# Stop after 24 passes. In the first full run the count fell to 14 by pass
# 10, all M4 spacing between a macro's lowest pin and the macro abutting it
# below, and passes 11 to 64 changed nothing in 75 minutes.
detailed_route -output_drc $run_dir/reports/route_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1 \
  -droute_end_iter 24

# Keep the routes before fill, so that a failure after this point does not
# cost the routing
write_db $run_dir/routed_unfilled.odb

# Stop on open nets and count the router's violations
if {![design_is_routed]} { error "route: some nets are not routed" }
set violations [drt::detailed_route_num_drvs]
file delete $report
report_line $report "router violations: $violations"

# Fill the rows and connect the supplies of every new cell
progress "fill"
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_design_area >> $report
report_design_area

puts "route: write $::env(STAGE_DB)"
write_db $::env(STAGE_DB)
