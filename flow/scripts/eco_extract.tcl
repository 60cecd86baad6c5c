# Parasitics of the routed database for the timing ECO

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $project_root/flow/scripts/route_setup.tcl
read_process_libraries SS
read_db $run_dir/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "routed.odb"}]

# Extract in a session of its own, because extraction drops the router's
# patches from the database that the ECO writes
progress "extract_parasitics"
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/eco_before.spef
