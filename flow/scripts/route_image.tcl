# Routed layout picture data

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $project_root/flow/scripts/layout_dump.tcl
read_db $run_dir/final.odb
file mkdir $run_dir/images

# Dump outlines of the final database, fill left out
progress "layout dump"
write_layout_dump [ord::get_db_block] $run_dir/images/routed.txt
progress "wrote $run_dir/images/routed.txt"
