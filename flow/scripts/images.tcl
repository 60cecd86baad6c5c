# Layout picture and congestion map data

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
open_stage $run_dir/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $run_dir/images

# Estimate routing with the global router
progress "global route"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_report_file $run_dir/reports/congestion.rpt -verbose

# Keep the route guides for the congestion map
write_guides $run_dir/images/route.guide

# Dump outlines for the picture: die, core, macros, cells by kind, M7 straps, pins
progress "layout dump"
set dump [open $run_dir/images/layout.txt w]
proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts $dump "dbu $dbu"
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
  puts $dump "layer [$layer getName] [$layer getDirection] [$layer getPitch]"
}
puts $dump [box_line die [$block getDieArea]]
puts $dump [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(BUF|INV)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $dump [box_line $kind [$inst getBBox]]
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        puts $dump [box_line [string tolower $net] $wire]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} { puts $dump [box_line pin $box] }
    }
  }
}
close $dump
progress "wrote $run_dir/images/layout.txt"
