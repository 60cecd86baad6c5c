# Final database

# Read the routed DEF over the seven-metal LEFs, so that the database holds
# exactly their layers and vias and none that routing added for itself
source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
read_lefs
read_def $run_dir/final.def

# Check the wiring and supplies came through
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "finish_db: $unrouted nets have no wiring" }
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set vias [lmap via [[[ord::get_db] getTech] getVias] {$via getName}]
progress "technology vias: $vias"

puts "finish_db: write $::env(STAGE_DB)"
write_db $::env(STAGE_DB)
