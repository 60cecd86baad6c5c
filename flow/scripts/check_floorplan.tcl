# Floorplan and scan check

source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl
set database $::env(CHECK_DB)
read_libraries
read_db $database
read_sdc $project_root/constraints/func.sdc
puts "check: $database"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr ::failures
  }
}
proc near {value target tolerance} { return [expr {abs($value - $target) <= $tolerance}] }

# Targets from the specification
set target_utilization 0.52
set target_aspect 1.2
set target_die_area 55975.5
set target_halo 2.0
set target_top_layer M7
set target_chains 8
set target_orientation {
  u_right_a MY u_right_b MY u_left R0 u_context R0
  u_weight_0 MY u_weight_1 MY u_hidden R0 u_disparity R0
}
foreach bank {0 1 2 3 8 9 10 11} { dict set target_orientation u_pyramid_$bank MY }
foreach bank {4 5 6 7 12 13 14} { dict set target_orientation u_pyramid_$bank R0 }
set target_pins {
  {feat_*} left {M6}
  {disp_*} right {M4 M5 M6}
  {apb_*} top {M5}
  {core_clk core_rst_n scan_*} bottom {M5}
}

# Flow settings against the targets
verdict settings/outline [near [expr {$die_width * $die_height}] $target_die_area 0.5] \
  [format "flow sets %.3f x %.3f um" $die_width $die_height]
verdict settings/halo [near $halo $target_halo 1e-9] "flow sets $halo um"
verdict settings/top_layer [expr {$max_routing_layer eq $target_top_layer}] "flow routes up to $max_routing_layer"
verdict settings/chains [expr {$scan_chains == $target_chains}] "flow stitches $scan_chains chains"

# Outline: starting utilization of the synthesized netlist, cells and macros over the core
set masters [dict create]
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\S+\s*\($} $line -> master]} {
    dict incr masters $master
  }
}
close $netlist
set start_area 0.0
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "check: no LEF for $name" }
  set start_area [expr {$start_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization [expr {$start_area / $core_area}]
verdict outline/utilization [near $start_utilization $target_utilization 0.005] \
  [format "%.1f%% of the core at synthesis" [expr {100.0 * $start_utilization}]]
set aspect_ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline/aspect [near $aspect_ratio $target_aspect 0.01] \
  [format "die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect_ratio]

# Macros: orientation, inside the core, apart, on the M4 pitch
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict macros/count [expr {[llength $macros] == 23}] "[llength $macros] macros"
foreach inst $macros {
  set name [regsub {\.u_macro$} [$inst getName] {}]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[dict exists $target_orientation $name]} {
    set want [dict get $target_orientation $name]
    verdict macros/orientation/$name [expr {$orient eq $want}] "$orient, planned $want"
  } else {
    verdict macros/orientation/$name 0 "not in the floorplan"
  }
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict macros/inside/$name $inside [format "(%.3f %.3f) (%.3f %.3f)" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  verdict macros/pitch/$name [expr {[$box yMin] % round(0.048 * $dbu) == 0}] "pins on the M4 tracks"
  verdict macros/fixed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
      puts "check:   [$first getName] overlaps [$second getName]"
    }
  }
}
verdict macros/overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Macro arrangement: edges and channels
proc edge {name side} {
  set box [[[ord::get_db_block] findInst $name.u_macro] getBBox]
  return [um [$box $side]]
}
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
verdict arrangement/right_banks_west [near [edge u_right_a xMin] $core_x0 0.05] "right banks on the west edge"
verdict arrangement/pyramid_east [near [edge u_pyramid_12 xMax] $core_x1 0.05] "last pyramid column on the east edge"
foreach name {u_right_b u_context u_weight_0 u_pyramid_0 u_pyramid_4 u_pyramid_8 u_pyramid_12} {
  verdict arrangement/north/$name [near [edge $name yMax] $core_y1 0.05] "top on the north edge"
}
foreach name {u_weight_1 u_hidden} {
  verdict arrangement/south/$name [near [edge $name yMin] $core_y0 0.05] "bottom on the south edge"
}
set gap [expr {[edge u_hidden xMin] - [edge u_weight_1 xMax]}]
verdict arrangement/weight_gap [near $gap 17.0 1.0] [format "weight bank 1 to hidden %.2f um" $gap]
set gap [expr {[edge u_left xMin] - [edge u_right_a xMax]}]
verdict arrangement/input_channel [near $gap 30.0 1.0] [format "input channel %.2f um" $gap]
set gap [expr {[edge u_pyramid_4 xMin] - [edge u_pyramid_0 xMax]}]
verdict arrangement/channel_a [near $gap 24.0 1.0] [format "channel A %.2f um" $gap]
set gap [expr {[edge u_pyramid_12 xMin] - [edge u_pyramid_8 xMax]}]
verdict arrangement/channel_b [near $gap 24.0 1.0] [format "channel B %.2f um" $gap]
verdict arrangement/disparity [near [edge u_disparity xMin] [edge u_pyramid_14 xMin] 0.05] "disparity macro in the last column"

# Keep-outs: a halo on every macro, and no row or cell inside it
set halo_dbu [expr {round($target_halo * $dbu)}]
set intruders 0
set short_halos 0
foreach inst $macros {
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL" || [$halo_box xMin] < $halo_dbu || [$halo_box yMin] < $halo_dbu ||
      [$halo_box xMax] < $halo_dbu || [$halo_box yMax] < $halo_dbu} {
    incr short_halos
    puts "check:   [$inst getName] has no 2 um halo"
  }
}
verdict keepout/halo [expr {$short_halos == 0}] "$short_halos macros without a $target_halo um halo"
set zones [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
       [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] [$inst getName]
}]
proc in_zone {box zones} {
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { return $name }
  }
  return ""
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set zone [in_zone [$inst getBBox] $zones]
  if {$zone ne ""} {
    incr intruders
    if {$intruders <= 10} { puts "check:   [$inst getName] lies in the keep-out of $zone" }
  }
}
verdict keepout/cells [expr {$intruders == 0}] "$intruders cells inside a macro keep-out"
set rows_inside 0
foreach row [$block getRows] {
  if {[in_zone [$row getBBox] $zones] ne ""} { incr rows_inside }
}
verdict keepout/rows [expr {$rows_inside == 0}] "$rows_inside rows inside a macro keep-out"

# Pins: edge and layer
foreach {patterns side layers} $target_pins {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
    if {!$match} continue
    incr count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set at [dict create left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
                            top [expr {[$box yMax] == [$die yMax]}] bottom [expr {[$box yMin] == [$die yMin]}]]
        if {![dict get $at $side] || $layer ni $layers} { lappend wrong "$name $layer" }
      }
    }
    if {![llength [$bterm getBPins]]} { lappend wrong "$name unplaced" }
  }
  verdict pins/$side [expr {$count > 0 && ![llength $wrong]}] \
    "$count pins on the $side edge on $layers[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 5]" : ""}]"
}

# Routing layers: nothing above M7 in the technology or the layout
set dropped {}
foreach layer [$tech getLayers] {
  if {[$layer getName] in {M8 M9 V7 V8 V9 Pad}} { lappend dropped [$layer getName] }
}
verdict layers/technology [expr {![llength $dropped]}] "dropped layers present: [expr {[llength $dropped] ? $dropped : {none}}]"
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
  }
}
verdict layers/layout [expr {$high == 0}] "$high shapes above $target_top_layer"

# Scan chains: trace each from scan_in through SI and QN to scan_out
if {[info exists ::env(CHECK_SCAN)] && $::env(CHECK_SCAN)} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
  }
  set clock_of [dict create]
  foreach clock {core_clk apb_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
      dict lappend clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
  # The next SI pin, or the output port, behind buffers and inverters that
  # repair_design put into the chain
  proc scan_loads {net} {
    set pending [list $net]
    set si ""
    set port ""
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          set si $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { set port [$bterm getName] }
      }
    }
    return [list $si $port]
  }

  set visited [dict create]
  set chains 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set clocks {}
    set last ""
    set problem ""
    set ends 0
    while {$net ne "NULL"} {
      lassign [scan_loads $net] next reaches_out
      if {$next eq ""} {
        set ends [expr {$out ne "NULL" && $reaches_out eq [$out getName]}]
        break
      }
      if {[dict exists $visited [$next getName]]} { set problem "loops at [$next getName]"; break }
      dict set visited [$next getName] $chain
      incr length
      set last $next
      if {[dict exists $clock_of [$next getName]]} {
        lappend clocks {*}[dict get $clock_of [$next getName]]
      } else {
        lappend clocks none
      }
      set net [[$next findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set want [expr {$chain == 7 ? "apb_clk" : "core_clk"}]
    if {$problem eq "" && !$ends} { set problem "does not reach scan_out\[$chain\]" }
    if {$problem eq "" && $clocks ne $want} { set problem "clocked by $clocks, planned $want" }
    if {$problem eq "" && $last ne "" && [regexp {\.stage_1(\$|_reg|\[|$)} [$last getName]]} {
      set problem "ends on the synchronizer first stage [$last getName]"
    }
    verdict scan/chain_$chain [expr {$problem eq "" && $length > 0}] \
      "$length flops on $clocks[expr {$problem eq "" ? "" : ", $problem"}]"
    if {$problem eq "" && $length > 0} { incr chains }
  }
  verdict scan/chains [expr {$chains == $target_chains}] "$chains of $target_chains chains complete"
  set missing [expr {[llength $scan_flops] - [dict size $visited]}]
  verdict scan/coverage [expr {$missing == 0}] "[dict size $visited] of [llength $scan_flops] scan flops in a chain"
}

if {$failures} {
  puts "check: $failures checks FAILED"
  exit 1
}
puts "check: all checks passed"
