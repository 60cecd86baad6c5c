# Port registers

# Clock pins of the registers that launch to an output port or capture from
# an input port and that one clock reaches at one corner
proc port_registers {clock corner} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set ends {}
  foreach port [all_inputs -no_clocks] {
    lappend ends {*}[get_fanout -from $port -endpoints_only -flat]
  }
  foreach port [all_outputs] {
    lappend ends {*}[get_fanin -to $port -startpoints_only -flat]
  }
  # The flow leaves scan_en free, and its paths reach every flop. Sign-off's
  # func mode holds it at 0, so its scan-enable pins are left out.
  set registers [dict create]
  foreach pin $ends {
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] eq "SE"} continue
    set inst [$pin instance]
    if {![regexp {^S?DF} [get_name [$inst cell]]]} continue
    foreach candidate [get_pins -of_objects $inst] {
      if {[get_property $candidate lib_pin_name] ne "CLK"} continue
      if {[catch {clock_arrival $candidate $corner $clock}]} continue
      dict set registers [get_full_name $candidate] $candidate
    }
  }
  return [dict values $registers]
}

# Mean arrival of one clock at all its registers, which the port budgets
# count from and sign-off measures the port registers against
proc mean_register_arrival {clock corner {with_macros 1}} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {!$with_macros && [string match fakeram* [get_name [[$pin instance] cell]]]} continue
    if {[catch {clock_arrival $pin $corner $clock} arrival]} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { error "no register reached by $clock at $corner" }
  return [expr {$total / $count}]
}
