# Power grid

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
open_stage $run_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed points on a 40 um pitch, in um from the die origin: VDD at
# x = 10 + 40i, VSS at x = 30 + 40i, both at y = 8 + 40j
set feed_pitch 40.0
set feed_x {VDD 10.0 VSS 30.0}
set feed_y 8.0

# Standard-cell grid. Strap offsets count from the core origin to the strap
# centre, which is put on a routing track of its layer.
proc track_offset {near offset pitch origin} {
  set centre [expr {round(($near - $offset) / $pitch) * $pitch + $offset}]
  return [expr {$centre - $origin}]
}
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.28 -pitch 4.8 \
  -offset [track_offset [expr {$core_x0 + 1.0}] 0.012 0.048 $core_x0]

# M6 straps in VDD-VSS pairs 0.77 um apart, two pairs every 8 um, so that a
# pair runs under every feed row and each feed lands on a crossing of its own
# net. Wide M6 and M7 take only the widths of the kit's width table, at most
# 0.544 um.
set m6_pitch 8.0
foreach {net shift} {VDD -0.384 VSS 0.384} {
  foreach pair {0.0 4.032} {
    set y [expr {$feed_y + $pair + $shift}]
    set offset [expr {fmod([track_offset $y 0.016 0.064 $core_y0], $m6_pitch)}]
    add_pdn_stripe -grid core -layer M6 -width 0.544 -pitch $m6_pitch -offset $offset -nets $net
  }
}

# M7 bundles of seven straps at each feed column, the feed on the first strap.
# VDD bundles extend west of the feed and VSS bundles east, which keeps
# the M7 wires of the weight rows, between the columns at x = 90 and 110 um,
# clear of straps.
set m7_straps 7
set m7_step 1.28
foreach {net direction} {VDD -1 VSS 1} {
  for {set strap 0} {$strap < $m7_straps} {incr strap} {
    set x [expr {[dict get $feed_x $net] + $direction * $strap * $m7_step}]
    set offset [expr {fmod([track_offset $x 0.016 0.064 $core_x0] + $feed_pitch, $feed_pitch)}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $feed_pitch -offset $offset -nets $net
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 45 nm apart, as the kit's DRC deck wants; pdngen's default
# arrays put them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM grid: their M4 supply stripes meet the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

progress "pdngen"
pdngen

# Check both rails
progress "check_power_grid"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report the M7 straps against the feed points
foreach net {VDD VSS} {
  set columns {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      lappend columns [format %.3f [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]]
    }
  }
  puts "pdn: $net M7 strap centres [lsort -real -unique $columns]"
}

# Drop estimate at the worst macros, per rail, at the power of run route-4
# (SRAMs 123 mW, logic 28 mW) and after the SRAM clocks are gated (SRAMs
# 72 mW). VSS is worst at the east pyramid column, fed from one side by the
# column at x = 230 um, and VDD at the pyramid pair between the columns at
# x = 170 and 210 um. Each adds the feed strap, the M7 bundle between feed
# rows, the M6 straps out to the macros, and 2 mV at 151 mW for M5, the vias
# and the cell rails, which OpenROAD's analysis of this grid gave with M6 and
# M7 ideal. VDD's worst point lies between two columns, so it takes the mean
# of their feeds.
proc strap_drop {length loads} {
  # Worst drop of a unit sheet fed along one or, for a positive length, both
  # edges, under area loads {x0 x1 A/um2 ...}
  set one_sided [expr {$length < 0}]
  set length [expr {abs($length)}]
  set step 0.1
  set steps {}
  for {set x [expr {$step / 2.0}]} {$x < $length} {set x [expr {$x + $step}]} {
    set current 0.0
    foreach {x0 x1 density} $loads {
      if {$x >= $x0 && $x < $x1} { set current [expr {$current + $density * $step}] }
    }
    lappend steps $x $current
  }
  set total 0.0
  set moment 0.0
  foreach {x current} $steps {
    set total [expr {$total + $current}]
    set moment [expr {$moment + $current * ($length - $x)}]
  }
  set flow [expr {$one_sided ? $total : $moment / $length}]
  set volts 0.0
  set worst 0.0
  foreach {x current} $steps {
    set volts [expr {$volts + ($flow - $current / 2.0) * $step}]
    set flow [expr {$flow - $current}]
    set worst [expr {max($worst, $volts)}]
  }
  return $worst
}

proc grid_estimate {sram_mw logic_mw} {
  set supply 0.7
  set sram [expr {$sram_mw / 123.4 * 4.98e-3 / $supply / (16.72 * 42.0)}]
  set logic [expr {$logic_mw * 1e-3 / $supply / 33900.0}]
  set strap_ohms [expr {0.401 / 0.544}]
  # M6 of one net as a sheet: a 0.544 um strap every 4 um
  set m6_sheet [expr {0.38 * 4.0 / 0.544}]
  set m7_ohms [expr {0.401 / 0.544 / 7.0}]
  set rest [expr {2.0e-3 * ($sram_mw + $logic_mw) / 151.0}]

  # Strap length from the bundle edge, macro span on it, and the SRAM width
  # and span that each feed of the path collects
  foreach {net length macro feeds} {
    VSS -21.4 {3.6 20.4} {24.1 49.1}
    VDD 32.3 {13.9 30.6} {16.0 40.0 27.3 40.0}
  } {
    set m6 [expr {[strap_drop $length [list 0.0 [expr {abs($length)}] $logic {*}$macro $sram]] * $m6_sheet}]

    # Half of a feed's current drops into the M6 pair under it, and the rest
    # runs along the feed strap to the next M6 strap of its net, 4 um away
    set m7 0.0
    set entry 0.0
    foreach {width span} $feeds {
      set feed [expr {40.0 * ($width * $sram + $span * $logic)}]
      set m7 [expr {$m7 + $feed * 40.0 / 8.0 * $m7_ohms}]
      set entry [expr {$entry + $feed / 4.0 * 2.0 * $strap_ohms}]
    }
    set columns [expr {[llength $feeds] / 2}]
    set m7 [expr {$m7 / $columns}]
    set entry [expr {$entry / $columns}]
    set total [expr {$entry + $m7 + $m6 + $rest}]
    puts [format "pdn: estimate %s at %.0f mW: feed strap %.1f, M7 %.1f, M6 %.1f, rest %.1f, total %.1f mV (%.2f%%)" \
      $net [expr {$sram_mw + $logic_mw}] [expr {$entry * 1e3}] [expr {$m7 * 1e3}] [expr {$m6 * 1e3}] \
      [expr {$rest * 1e3}] [expr {$total * 1e3}] [expr {100.0 * $total / $supply}]]
  }
}
grid_estimate 123.4 27.7
grid_estimate 71.7 27.7

puts "pdn: write $::env(STAGE_DB)"
write_db $::env(STAGE_DB)
