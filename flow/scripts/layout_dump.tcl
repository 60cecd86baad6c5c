# Layout dump for the pictures

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write outlines of the die, core, macros, cells by kind, M7 straps and pins
proc write_layout_dump {block path} {
  set dbu [$block getDbUnitsPerMicron]
  set dump [open $path w]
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
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      continue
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
}
