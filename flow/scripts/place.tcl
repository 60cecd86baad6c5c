# Placement

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $project_root/flow/scripts/scan_stitch.tcl
open_stage $run_dir/scan.odb
set block [ord::get_db_block]

set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Tie cells next to their loads
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Place for timing, or by wirelength alone where CI asks for it
progress "global placement"
set timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 1}]
global_placement {*}[expr {$timing_driven ? {-timing_driven} : {}}] -density $place_density -pad_left 1 -pad_right 1

# Stitch the chains by the flops' places
progress "scan stitching"
set chains [stitch_scan_chains $run_dir/scan_chains.txt]
puts "place: stitched $chains scan chains"
if {$chains != $scan_chains} { error "place: $chains scan chains, expected $scan_chains" }

# Buffer every port, so that no port meets logic directly. buffer_ports
# skips scan_en, which the constraints hold by case analysis, so it gets
# its buffer by hand.
progress "port buffers"
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port_buffer -net_name scan_en_buffered
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr port_buffers }
  }
}
puts "place: $port_buffers port buffers"

# Repair slew, capacitance and fanout, then setup, then legalize
progress "repair_design"
estimate_parasitics -placement
repair_design
progress "repair_timing"
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
progress "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Check both supplies reach every cell
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing at the slow corner before the clock tree
progress "timing report"
file mkdir $run_dir/reports
estimate_parasitics -placement
set report $run_dir/reports/place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format summary -group_path_count 40 -endpoint_path_count 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
puts "place: [exec grep -E {^(tns|wns|worst slack)} $report]"
report_design_area

puts "place: write $::env(STAGE_DB)"
write_db $::env(STAGE_DB)
