# Routed timing at one corner

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $project_root/flow/scripts/route_setup.tcl
set corner $::env(CORNER)
set process [dict get {ss SS ff FF} $corner]
read_process_libraries $process
read_db $run_dir/final.odb

# Extract the routed wires with the platform's rules
progress "extract_parasitics at $corner"
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $run_dir/final_$corner.spef
write_spef $spef

# Read the SPEF before the functional constraints, so that the mean clock
# arrival that the port budgets count from is taken on the routed wires,
# then read it again, because a load set after the parasitics is timed
# wrongly until they are read once more
read_spef $spef
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc
read_spef $spef

# Report setup and hold
progress "timing reports"
set report $run_dir/reports/final_timing_$corner.rpt
set output [open $report w]
puts $output "Routed timing at $process in func, parasitics extracted from final.odb"
puts $output "setup wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $output "setup tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $output "hold wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
puts $output "hold tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
close $output
puts "finish_timing: [join [lrange [split [exec cat $report] \n] 1 end] {, }]"
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format summary -group_path_count 20 -endpoint_path_count 1 >> $report
report_checks -path_delay min -format summary -group_path_count 20 -endpoint_path_count 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
progress "wrote $report"
