# Known-risk paths at SS

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $project_root/flow/scripts/route_setup.tcl
read_process_libraries SS
read_db $run_dir/final.odb
# Read the SPEF on both sides of the constraints, as in finish_timing.tcl
read_spef $run_dir/final_ss.spef
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc
read_spef $run_dir/final_ss.spef

set report $run_dir/reports/risks.rpt
set output [open $report w]
puts $output "Known-risk paths at SS in func, parasitics from final_ss.spef"

# Report the worst setup path of a group, with the time spent inside the block
proc worst_path {label args} {
  global output
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} { error "risks: no path for $label" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $output "$label: slack [format %.1f $slack] ps, $start to $end"
  puts "risks: $label slack [format %.1f $slack] ps"
}

# Lookup read, pyramid banks to the window register
progress "lookup read"
set pyramid [get_cells {u_pyramid_*.u_macro}]
if {[llength $pyramid] != 15} { error "risks: [llength $pyramid] pyramid macros, not 15" }
worst_path "pyramid read" -from $pyramid

# Weight row, SRAM to staging register and staging register to the lanes
progress "weight row"
set weight [get_cells {u_weight_*.u_macro}]
if {[llength $weight] != 2} { error "risks: [llength $weight] weight macros, not 2" }
worst_path "weight read" -from $weight
set stage [get_cells {u_mac_array.weight_stage*}]
if {[llength $stage] == 0} { error "risks: no weight staging register" }
# The staging registers also end scan chains, so take the worst path into a lane
set lane_path ""
foreach path [find_timing_paths -path_delay max -from $stage -group_path_count 1000 -endpoint_path_count 1] {
  if {[string match {u_mac_array.g_lane*} [get_full_name [get_property $path endpoint]]]} {
    set lane_path $path
    break
  }
}
if {$lane_path eq ""} { error "risks: no path from the weight staging register into a lane" }
set lane_start [get_full_name [get_property $lane_path startpoint]]
set lane_end [get_full_name [get_property $lane_path endpoint]]
puts $output "weight staging to lanes: slack [format %.1f [get_property $lane_path slack]] ps, $lane_start to $lane_end"
puts "risks: weight staging to lanes slack [format %.1f [get_property $lane_path slack]] ps"
set fanout 0
foreach cell $stage {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -of_objects $pin]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    if {$loads > $fanout} { set fanout $loads }
  }
}
puts $output "weight staging registers: [llength $stage], largest fanout $fanout"

# Feature port, input delay from the constraints against the time inside
progress "feature port"
worst_path "feature input" -from [get_ports {feat_data* feat_valid}]
worst_path "feature ready" -to [get_ports feat_ready]

# Full paths for the record
puts $output ""
close $output
report_checks -path_delay max -from $pyramid -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -from [get_ports {feat_data* feat_valid}] -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -to [get_ports feat_ready] -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -from [get_pins $lane_start] -to [get_pins $lane_end] -format full_clock_expanded -digits 1 >> $report
progress "wrote $report"
