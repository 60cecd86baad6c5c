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

# Strap sizes from a drop estimate, per rail, at 90 mW and 0.7 V (130 mA),
# with the SRAM density of 55 mW over 21,000 um2 (3.7 uA/um2) as the worst case.
# A strap of resistance r per um that draws i per um between feeds L apart
# drops i (L/2)^2 r / 2. Sheet resistances from the platform's RC: M5 0.46,
# M6 0.38, M7 0.40 ohm/sq.
#   M7, four 0.544 um straps (2.18 um) at each 40 um feed column, feeds 40 um
#   apart: i = 3.7e-6 * 40 = 1.5e-4 A/um, r = 0.40 / 2.18 = 0.18 ohm/um,
#   drop = 1.5e-4 * 20^2 / 2 * 0.18 = 5.5 mV
#   M6, one 0.544 um strap every 9.6 um, fed by M7 columns 40 um apart:
#   i = 3.7e-6 * 9.6 = 3.6e-5 A/um, r = 0.70 ohm/um, drop = 3.6e-5 * 200 * 0.70 = 5.0 mV
#   M5, one 0.12 um strap every 4.8 um between M6 straps 9.6 um apart:
#   i = 1.8e-5 A/um, r = 3.9 ohm/um, drop = 1.8e-5 * 4.8^2 / 2 * 3.9 = 0.8 mV
#   M1 and M2 rails between M5 straps, and the via stacks: about 1.5 mV
# The sum, 12.8 mV, leaves 27% of the 17.5 mV limit. M7 straps then take
# 2 x 44 of 625 tracks (14%) and M6 straps 2 x 11 of 150 (15%).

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
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 4.256 -pitch 9.6 \
  -offset [track_offset [expr {$core_y0 + 2.0}] 0.016 0.064 $core_y0]

# M7 straps at the feed columns, VDD at x = 20 + 40i and VSS at x = 40 + 40i (die
# coordinates): four straps a column, the feed on the third
foreach {net first} {VDD 20.0 VSS 40.0} {
  foreach tracks {-22 -11 0 11} {
    set offset [track_offset [expr {$first + $tracks * 0.064}] 0.016 0.064 $core_x0]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 40.0 -offset $offset -nets $net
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

puts "pdn: write $::env(STAGE_DB)"
write_db $::env(STAGE_DB)
