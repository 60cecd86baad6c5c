# Constraint, placement and supply checks

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
set mode $::env(MODE)
set database $::env(CHECK_DB)
read_libraries
read_db $database
puts "checks: $database in mode $mode"

# Read the mode's constraints; any name that matches nothing warns, and the
# make rule fails on that warning
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
} else {
  set sdc $project_root/constraints/$mode.sdc
}
puts "checks: reading $sdc"
read_sdc $sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift every gated register would read as unconstrained; sign-off times them.
# For this check, hold the scan flops' SE pins at 1 in place of the port, and
# give the port, which then reaches only the gates, half the shift period.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set flop_enables {}
  foreach pin [get_pins */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend flop_enables $pin }
  }
  set_case_analysis 1 $flop_enables
  set_input_delay {*}[at_mean_arrival core_clk] 5000 [get_ports scan_en]
  puts "checks: scan_en held at [llength $flop_enables] scan flops, gates left free"
}

# Every endpoint constrained, every register clocked, no loop
set report $run_dir/reports/check_setup_$mode.rpt
check_setup -verbose > $report
set findings [string trim [read [set handle [open $report]]]]
close $handle
if {$findings ne ""} {
  puts $findings
  error "checks: check_setup reports problems in mode $mode"
}
puts "checks: check_setup is clean in mode $mode"

if {$mode eq "func"} {
  # Legal placement of cells and macros
  check_placement -verbose
  puts "checks: placement is legal"

  # Supplies reach every instance
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} { puts "checks:   [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
      }
    }
  }
  if {$unconnected} { error "checks: $unconnected supply pins are unconnected" }
  puts "checks: every supply pin is connected"
}
