# Scan flop swap

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
open_stage $run_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain flop for its scan twin. OpenROAD's scan_replace crashes on
# ASAP7, so the cells are replaced by hand. DFFHQN and SDFH both drive QN with
# the flop's inverted state, so the data path keeps its polarity. The reset
# synchronizers' asynchronously reset flops (DFFASRHQN) have no scan twin and
# are left alone.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    if {[regexp {^(DFF|ASYNC)} $master]} { lappend kept "[$inst getName] $master" }
    continue
  }
  set target [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$target eq "NULL"} { error "scan: no scan twin for $master" }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $target $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan: swapped $swapped flops for scan flops"
puts "scan: kept [llength $kept] flops without a scan twin"
foreach line $kept { puts "scan:   $line" }
if {[llength [lsearch -all -inline -not -regexp $kept {DFFASRHQN}]]} {
  error "scan: a flop other than an asynchronously reset one has no scan twin"
}

puts "scan: write $::env(STAGE_DB)"
write_db $::env(STAGE_DB)
