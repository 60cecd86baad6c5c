# Hand-off views

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
source $project_root/flow/scripts/route_setup.tcl
source $project_root/flow/scripts/fill.tcl
set view $::env(VIEW)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set origin $::env(HANDOFF_ORIGIN)
file mkdir $out_dir $work_dir

# Put the origin of a view in a comment at its head
proc add_header {path open {close ""}} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set handle [open $path w]
  puts $handle [string trim "$open Abeam-DUE [file tail $path], $::origin $close"]
  puts -nonewline $handle $text
  close $handle
}

proc read_text {path} {
  if {![file exists $path]} { error "handoff: $path does not exist" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# IR report from sign-off's results, in a session without the design
if {$view eq "ir"} {
  set signoff_dir $::env(HANDOFF_SIGNOFF)
  set report [read_text $signoff_dir/report.json]
  set lines [list "Abeam-DUE static IR drop and power, $origin" ""]

  # Drop and its peak on each rail
  lappend lines "Rail  Status  Drop, peak and place"
  foreach rail {VDD VSS} {
    set pattern "\"name\": \"drop/$rail\",\\s*\"status\": \"(\\w+)\",\\s*\"text\": \"(\[^\"\]+)\""
    if {![regexp $pattern $report -> status text]} {
      error "handoff: sign-off's report has no drop of $rail"
    }
    lappend lines [format "%-5s %-7s %s" $rail $status $text]
  }
  if {![regexp {"static, with ideal supplies: ([^"]+)"} $report -> sources]} {
    error "handoff: sign-off's report does not say which feed points the drop used"
  }
  lappend lines "" "Feed points: $sources (power_sources.toml)."
  lappend lines "Maps: VDD.png and VSS.png, the voltage at every supply pin."

  # Power by group
  if {![regexp {"text": "([^"]+ on the run [^"]+)"} $report -> workload]} {
    error "handoff: sign-off's report has no total power"
  }
  lappend lines "" "Power of the sustained workload, $workload" ""
  lappend lines "Group          mW"
  set sum 0.0
  foreach {group key} {SRAMs macro_power_mw "Clock tree" clock_power_mw Registers sequential_power_mw
                       Logic combinational_power_mw Total power_mw} {
    if {![regexp "\"$key\": (\[-+.0-9eE\]+)" $report -> milliwatts]} {
      error "handoff: sign-off's report has no $key"
    }
    if {$key ne "power_mw"} { set sum [expr {$sum + $milliwatts}] }
    lappend lines [format "%-12s %7.2f" $group $milliwatts]
  }
  if {abs($sum - $milliwatts) > 0.01 * $milliwatts} {
    error "handoff: the groups add up to [format %.2f $sum] mW, not the total of [format %.2f $milliwatts] mW"
  }
  lappend lines "" "SRAM power rests on the macros' typical-only Liberty, so every figure here is an estimate."

  set path $out_dir/ir/abeam_due_ir.txt
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  exit
}

# Abstract of the frozen design, for an ECO's pins to be held to it
if {$view eq "frozen_lef"} {
  read_db $::env(FROZEN_DB)
  write_abstract_lef -bloat_occupied_layers $::env(FROZEN_LEF)
  progress "wrote $::env(FROZEN_LEF)"
  exit
}

# Timing views at one corner
set corner $::env(CORNER)
set process [dict get {ss SS ff FF} $corner]
read_process_libraries $process
read_db $run_dir/final.odb

# Abstract and netlists, once, from the slow session
if {$corner eq "ss"} {
  progress "write_abstract_lef"
  write_abstract_lef -bloat_occupied_layers $out_dir/abeam_due.lef
  add_header $out_dir/abeam_due.lef "#"

  # Leave taps and fill out of both netlists, as out of the flow's own
  progress "write_verilog"
  set physical [concat TAPCELL_ASAP7_75t_L $fill_cells]
  write_verilog -remove_cells $physical $out_dir/abeam_due.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/abeam_due_pg.v
  add_header $out_dir/abeam_due.v "//"
  add_header $out_dir/abeam_due_pg.v "//"
}

# Read the functional constraints without their input driver, because the
# timing model counts a port's driving cell into every arc and the integrator
# adds a driver of its own. A set_drive 0 after the SDC leaves the driving
# cell in force, so the line is left out of the SDC instead.
set lines [split [read_text $project_root/constraints/func.sdc] \n]
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $drivers] != 1} { error "handoff: func.sdc has [llength $drivers] set_driving_cell lines, expected 1" }
set sdc $work_dir/func_undriven_$corner.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle

# Time the block from the handed-off parasitics, with propagated clocks.
# The SPEF is read before the constraints too, so that the port budgets
# count from the mean arrival on the routed wires.
read_spef $out_dir/abeam_due_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $out_dir/abeam_due_$corner.spef

# Write the timing model of this corner only, since a session with several
# corners loaded gives the fast view the slow clock-to-output delays
progress "write_timing_model at $process"
write_timing_model -library_name abeam_due_$corner -cell_name abeam_due $out_dir/abeam_due_$corner.lib
add_header $out_dir/abeam_due_$corner.lib "/*" "*/"

# Latest clock insertion that a model gives a clock port
proc insertion {path clock} {
  set text [read_text $path]
  set start [string first "pin(\"$clock\")" $text]
  set next [string first "pin(" $text [expr {$start + 1}]]
  if {$next < 0} { set next [string length $text] }
  set arc [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || $arc < 0 || $arc > $next || ![regexp -start $arc {values\("([0-9.]+)"\)} $text -> value]} {
    error "handoff: $path gives $clock no clock insertion"
  }
  return $value
}

# Check that no port driver is in the arcs: with the SDC's driver put back,
# a second model must give both clock ports a later insertion
eval [lindex $drivers 0]
set driven $work_dir/abeam_due_${corner}_driven.lib
write_timing_model -library_name abeam_due_${corner}_driven -cell_name abeam_due $driven
foreach clock {core_clk apb_clk} {
  set without [insertion $out_dir/abeam_due_$corner.lib $clock]
  set with [insertion $driven $clock]
  puts [format "handoff: %s insertion at %s %.1f ps, %.1f ps with the SDC's driver" $clock $process $without $with]
  if {$with - $without < 1.0} { error "handoff: the $process model of $clock holds a port driver" }
}
progress "wrote the views at $process"
