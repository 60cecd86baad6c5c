# Layout picture and congestion map data

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
open_stage $run_dir/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $run_dir/images

# Estimate routing with the global router
progress "global route"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_report_file $run_dir/reports/congestion.rpt -verbose

# Keep the route guides for the congestion map
write_guides $run_dir/images/route.guide

# Dump outlines for the picture
progress "layout dump"
source $project_root/flow/scripts/layout_dump.tcl
write_layout_dump $block $run_dir/images/layout.txt
progress "wrote $run_dir/images/layout.txt"
