# Floorplan

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

# Load the synthesized netlist
read_libraries
read_lefs
read_verilog $::env(SYNTH_NETLIST)
link_design abeam_due
read_sdc $project_root/constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Fit the core in the frozen outline
set margin $core_margin
set core_width [expr {$die_width - 2.0 * $margin}]
set core_height [expr {$die_height - 2.0 * $margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
source $::env(SET_RC_TCL)

# Macro arrangement, west to east
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Find the macros by master and instance name
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $macro_masters $master] < 0} continue
  if {![regexp {^(u_\w+)\.u_macro$} [$inst getName] -> name]} {
    error "floorplan: unexpected macro instance [$inst getName]"
  }
  dict set macros $name $inst
}
if {[dict size $macros] != 23} {
  error "floorplan: found [dict size $macros] macros, expected 23"
}

proc macro {name} {
  if {![dict exists $::macros $name]} { error "floorplan: no macro $name" }
  return [dict get $::macros $name]
}
proc width {name} { return [um [[[macro $name] getMaster] getWidth]] }
proc height {name} { return [um [[[macro $name] getMaster] getHeight]] }

# Stack a column of macros from the north edge of the core down, on the M4 pitch
# Stacked macros keep the gap stack_gap between them. Abutted, the lowest
# pin of each (48 nm above its bottom edge) lies within the M4 spacing of the
# obstruction of the macro below, and no route to it is legal.
proc place_column {names x orientation} {
  set y [expr {$::core_y1 + $::stack_gap}]
  foreach name $names {
    set y [expr {floor(($y - $::stack_gap - [height $name]) / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name [[macro $name] getName] -location [list $x $y] -orientation $orientation
    puts [format "floorplan: %-12s %-16s at %8.3f %8.3f %s" $name [[[macro $name] getMaster] getName] $x $y $orientation]
  }
}

# Place a macro on the south edge of the core
proc place_south {name x orientation} {
  set y [expr {ceil($::core_y0 / 0.048 - 1e-6) * 0.048}]
  place_macro -macro_name [[macro $name] getName] -location [list $x $y] -orientation $orientation
  puts [format "floorplan: %-12s %-16s at %8.3f %8.3f %s" $name [[[macro $name] getMaster] getName] $x $y $orientation]
}

# Place the right banks on the west edge, pins east
set x $core_x0
place_column {u_right_b u_right_a} $x MY

# Face the context and left banks west across the input-stage channel
set x [expr {$x + [width u_right_b] + $input_channel}]
place_column {u_context u_left} $x R0
set middle_x0 [expr {$x + [width u_left]}]

# Build the pyramid from the east edge: two channels with a mirrored column west of each
set pyramid {}
foreach name [dict keys $macros] {
  if {[regexp {^u_pyramid_(\d+)$} $name -> bank]} { lappend pyramid [list $bank $name] }
}
set banks [lmap entry [lsort -integer -index 0 $pyramid] {lindex $entry 1}]
set column_width [width [lindex $banks 0]]
set east_x [expr {$core_x1 - $column_width}]
place_column [concat [lrange $banks 12 14] u_disparity] $east_x R0
set x [expr {$east_x - $pyramid_channel - $column_width}]
place_column [lrange $banks 8 11] $x MY
set x [expr {$x - $column_width}]
place_column [lrange $banks 4 7] $x R0
set x [expr {$x - $pyramid_channel - $column_width}]
place_column [lrange $banks 0 3] $x MY
set middle_x1 $x

# Fill the middle column: weight bank 0 north, weight bank 1 and hidden south, facing each other
set middle_width [expr {$middle_x1 - $middle_x0}]
set needed [expr {[width u_weight_1] + $weight_gap + [width u_hidden]}]
puts [format "floorplan: middle column %.2f um wide, %.2f um needed" $middle_width $needed]
if {$middle_width < $needed} {
  error "floorplan: the middle column is too narrow for weight bank 1, the gap and the hidden bank"
}
place_column {u_weight_0} $middle_x0 MY
place_south u_weight_1 $middle_x0 MY
place_south u_hidden [expr {$middle_x0 + [width u_weight_1] + $weight_gap}] R0

# Fix the macros and give each a halo
foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}

# Feature pins on M6 along the right banks, west edge
set feature_pins [concat feat_valid feat_ready [lmap bit [lsort -integer [lmap port [get_ports feat_data*] {
  regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {format "feat_data\[%d\]" $bit}]]
set feature_y0 [um [[[macro u_right_a] getBBox] yMin]]
set feature_y1 [um [[[macro u_right_b] getBBox] yMax]]
set step [expr {floor(($feature_y1 - $feature_y0) / [llength $feature_pins] / 0.064) * 0.064}]
set y [expr {$feature_y0 + $step / 2.0}]
foreach name $feature_pins {
  set track [expr {round(($y - 0.016) / 0.064) * 0.064 + 0.016}]
  place_pin -pin_name $name -layer M6 -location [list 0 $track] -pin_size {0.2 0.032} -force_to_die_boundary
  set y [expr {$y + $step}]
}
puts "floorplan: [llength $feature_pins] feature pins on M6, [format %.3f $step] um apart"

# Disparity pins east, below the pyramid
set pyramid_bottom [um [[[macro u_disparity] getBBox] yMin]]
set_io_pin_constraint -pin_names [get_ports {disp_*}] -region [format "right:%.3f-%.3f" 0 [expr {$pyramid_bottom - $halo}]]

# APB pins north, clock, reset and scan south
set_io_pin_constraint -pin_names [get_ports {apb_*}] -region top:*
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n scan_*}] -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Cut rows around the macros and insert taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

puts "floorplan: write $::env(STAGE_DB)"
write_db $::env(STAGE_DB)
