# Flip one pyramid bank, for the check's failure test

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
read_db $::env(CHECK_DB)
set inst [[ord::get_db_block] findInst u_pyramid_0.u_macro]
puts "flip: u_pyramid_0 from [$inst getOrient] to R0"
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
write_db $::env(STAGE_DB)
