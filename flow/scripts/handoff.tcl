# Hand-off views at one corner

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $project_root/flow/scripts/route_setup.tcl
set corner $::env(CORNER)
set process [dict get {ss SS ff FF} $corner]
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir
read_process_libraries $process
read_db $run_dir/final.odb

# Abstract, once, from the slow session
if {$corner eq "ss"} {
  progress "write_abstract_lef"
  write_abstract_lef -bloat_occupied_layers $out_dir/abeam_due.lef
}

# Time the block from its routed parasitics. The SDC's driving cells are
# replaced by ideal drivers, because the timing model would otherwise count
# the port driver into every arc and the integrator adds its own.
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc
set_drive 0 [all_inputs]
read_spef $run_dir/final_$corner.spef

# Write the timing model of this corner only, since a session with several
# corners loaded gives the fast view the slow clock-to-output delays
progress "write_timing_model at $process"
write_timing_model -library_name abeam_due_$corner $out_dir/abeam_due_$corner.lib
