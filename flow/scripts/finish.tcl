# Final DEF and netlist

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $project_root/flow/scripts/route_setup.tcl
source $project_root/flow/scripts/fill.tcl
read_process_libraries SS
read_db $run_dir/recover.odb

# Write the DEF before any extraction, which would drop the router's patches
write_def $run_dir/final.def

# Leave taps and fill out of the netlist, which has no model for them
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $run_dir/final.v
progress "wrote final.def and final.v"
