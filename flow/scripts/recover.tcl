# Power recovery on the routed database

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $project_root/flow/scripts/route_setup.tcl

# Extract the ECO's wires in a session of their own, because extraction
# drops the router's patches from a database that is then written
if {[info exists ::env(RECOVER_STEP)] && $::env(RECOVER_STEP) eq "extract"} {
  read_process_libraries SS
  read_db $run_dir/eco.odb
  progress "extract_parasitics"
  set_cut_resistances
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $run_dir/recover_before.spef
  exit
}

open_corners $run_dir/eco.odb 0
set block [ord::get_db_block]
file mkdir $run_dir/reports
set report $run_dir/reports/recover.rpt
file delete $report

# Margins of the flow's routed timing, above sign-off's +10 ps setup at SS
# and +5 ps hold at FF
set setup_margin 12.0
set hold_margin 7.0
set slew_limit 320.0

proc read_routed {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

# Pins within 5% of the slew limit, where sign-off reads the flow's slews
# that much higher: count, worst slew in ps and names
proc slew_state {} {
  set file $::run_dir/reports/recover_slew_pins.rpt
  set_max_transition [expr {0.95 * $::slew_limit}] [current_design]
  report_check_types -max_slew -violators > $file
  set_max_transition $::slew_limit [current_design]
  set pins {}
  set worst 0.0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} continue
    lappend pins $pin
    set worst [expr {max($worst, $slew)}]
  }
  close $stream
  return [list [llength $pins] $worst $pins]
}

# Worst slew at the input pins of clock nets, which no swap may change
proc clock_pin_slew {} {
  set worst 0.0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# SLVT share of the cells, taps and fill left out
proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILL* $master] || [string match TAP* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  return [format "%d of %d (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc report_figures {label} {
  global report
  foreach corner {ss ff} {
    report_line $report "$label at $corner: setup [format %.2f [worst_slack_at $corner max]] ps,\
      hold [format %.2f [worst_slack_at $corner min]] ps"
  }
  report_line $report "$label tns at ss: [format %.1f [tns_at ss]] ps"
  lassign [slew_state] count worst
  report_line $report "$label pins above 95% of the slew limit: $count, worst [format %.1f $worst] ps"
  report_line $report "$label slew violations: [sta::max_slew_violation_count]"
  report_line $report "$label capacitance violations: [sta::max_capacitance_violation_count]"
  report_line $report "$label worst slew on clock nets: [format %.2f [clock_pin_slew]] ps"
  report_line $report "$label SLVT cells: [slvt_share]"
}

# Read the parasitics, then the constraints again so that the port budgets
# count from the routed clock arrivals, then the parasitics once more. The
# constraints are read so only once, as OpenSTA can't replace a delay with a
# reference pin.
progress "read_spef"
read_routed $run_dir/recover_before.spef
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
read_routed $run_dir/recover_before.spef
report_figures before

# Hold every figure at its margin, or where it already was if lower
set floor_setup [expr {min($setup_margin, [worst_slack_at ss max], [worst_slack_at ff max])}]
set floor_hold [expr {min($hold_margin, [worst_slack_at ss min], [worst_slack_at ff min])}]
lassign [slew_state] base_slew_count base_slew_worst
set base_slew_violations [sta::max_slew_violation_count]
set base_capacitance [sta::max_capacitance_violation_count]
report_line $report "floors: setup [format %.2f $floor_setup] ps, hold [format %.2f $floor_hold] ps at both corners"

# List the reasons, if any, that the current cells break a floor
proc broken {} {
  set reasons {}
  foreach corner {ss ff} {
    if {[worst_slack_at $corner max] < $::floor_setup} { lappend reasons "setup at $corner" }
    if {[worst_slack_at $corner min] < $::floor_hold} { lappend reasons "hold at $corner" }
  }
  lassign [slew_state] count worst
  if {$count > $::base_slew_count || ($count > 0 && $worst > $::base_slew_worst)} { lappend reasons "slew" }
  if {[sta::max_slew_violation_count] > $::base_slew_violations} { lappend reasons "slew limit" }
  if {[sta::max_capacitance_violation_count] > $::base_capacitance} { lappend reasons "capacitance" }
  return $reasons
}

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Instances on the worst path to every endpoint below a slack
proc path_instances {delay slack} {
  set names [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max [expr {$slack - 0.001}] \
                      -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      dict set names [instance_of [get_full_name [get_property $point pin]]] 1
    }
  }
  return $names
}

# Worst setup slack at an instance's outputs, in ps
proc output_slack {name} {
  set worst 1e30
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Take SLVT logic cells only. Clock tree cells, clock gates, SRAMs, flops,
# taps, fill and hold buffers keep their cells.
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [[$inst getMaster] isBlock]} continue
  if {[string match hold* [$inst getName]]} continue
  set keep 0
  foreach pattern {SDF* DFF* ICG* TAP* FILL* DECAP*} {
    if {[string match $pattern $master]} { set keep 1 }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set keep 1 }
  }
  if {$keep} continue
  lappend candidates [list [$inst getName] $master [regsub {_SL$} $master {_L}]]
}
report_line $report "SLVT logic cells offered for LVT: [llength $candidates]"

# Swap in rounds of falling slack. After each round, swap back every cell of
# the round that lies on a path below a floor, until no floor is broken. A
# cell swapped back is not offered again, so that the rounds end.
progress "threshold swaps"
set swapped [dict create]
set refused [dict create]
foreach threshold [list 200 100 60 40 30 24 20 16 14 $setup_margin] {
  set round {}
  foreach candidate $candidates {
    set name [lindex $candidate 0]
    if {[dict exists $swapped $name] || [dict exists $refused $name]} continue
    if {[output_slack $name] >= $threshold} { lappend round $candidate }
  }
  foreach candidate $round {
    lassign $candidate name old new
    replace_cell [get_cells $name] $new
    dict set swapped $name $candidate
  }
  set undone 0
  while {[llength [set reasons [broken]]]} {
    set suspects [dict merge [path_instances max $floor_setup] [path_instances min $floor_hold]]
    if {"slew" in $reasons || "slew limit" in $reasons} {
      foreach pin [lindex [slew_state] 2] {
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]]] {
          dict set suspects [instance_of [get_full_name $load]] 1
        }
      }
    }
    set count 0
    foreach candidate $round {
      lassign $candidate name old new
      if {![dict exists $suspects $name] || ![dict exists $swapped $name]} continue
      replace_cell [get_cells $name] $old
      dict unset swapped $name
      dict set refused $name 1
      incr count
    }
    if {$count == 0} { error "recover: [join $reasons {, }] broken, and no cell of the round lies on the failing paths" }
    incr undone $count
  }
  report_line $report "round at [format %.0f $threshold] ps of slack: [llength $round] swapped, $undone swapped back,\
    [dict size $swapped] in all"
}
report_line $report "cells changed: [dict size $swapped] SLVT to LVT, 0 resized, 0 added, 0 moved"

# Write to a temporary name, and give the stage its database only once the
# new extraction has kept every floor
set written $::env(STAGE_DB).unchecked
puts "recover: write $written"
write_db $written

progress "extract_parasitics"
set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $run_dir/recover_after.spef
read_routed $run_dir/recover_after.spef
report_figures after
set reasons [broken]
if {[llength $reasons]} {
  error "recover: [join $reasons {, }] broken on the extracted wires, $written left unchecked"
}
file rename -force $written $::env(STAGE_DB)

set changes [open $run_dir/reports/recover_cells.txt w]
dict for {name candidate} $swapped {
  puts $changes [join $candidate " "]
}
close $changes
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
progress "done"
