# Power by group

source $::env(PROJECT_ROOT)/flow/scripts/route_setup.tcl
set table $::env(POWER_TABLE)
set database $::env(POWER_DB)
set report $::env(POWER_REPORT)
foreach file [list $table $database] {
  if {![file readable $file]} { error "power_groups: cannot read $file" }
}
file mkdir [file dirname $report]

read_db $database
set block [ord::get_db_block]
puts "power_groups: [llength [$block getInsts]] instances in $database"

# Write the connectivity: ports, instances with their signal pins, and the
# endpoint classes of each hold buffer by the flow's own rule. Sign-off's
# table drops the escapes from instance names, so they are dropped here too.
set netlist [file rootname $report].netlist
set output [open $netlist w]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  puts $output [join [list port [$port getName] [$port getIoType] [[$port getNet] getName]] \t]
}
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $output [join [list inst [string map {\\ {}} [$inst getName]] [$master getName] [$master getType]] \t]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    puts $output [join [list pin [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
  }
  if {[string match hold* [$inst getName]]} {
    puts $output [join [list hold [join [hold_buffer_classes $inst 0] +]] \t]
    incr hold_count
  }
}
close $output
puts "power_groups: netlist written to $netlist, $hold_count hold buffers classed"

# Group the table's rows
set python [expr {[info exists ::env(FLOW_PYTHON)] ? $::env(FLOW_PYTHON) : "python3"}]
set failed [catch {
  exec $python $::env(PROJECT_ROOT)/flow/scripts/power_groups.py --table $table --database $database \
    --netlist $netlist --report $report >@ stdout 2>@ stderr
} message]
file delete $netlist
if {$failed} { error "power_groups: $message" }
