# Scan chain stitching by location

# Chains 0 to 6 take the core_clk flops in seven vertical bands, chain 7 the
# apb_clk flops. Each band runs up its west half and down its east half, so
# both chain ends lie near the scan pins on the south edge.
proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set core_chains 7

  # Sort the scan flops by clock
  set flops [dict create core_clk {} apb_clk {}]
  foreach clock {core_clk apb_clk} {
    foreach inst [all_registers -clock $clock -edge_triggered] {
      set db_inst [sta::sta_to_db_inst $inst]
      if {![string match SDF* [[$db_inst getMaster] getName]]} continue
      dict lappend flops $clock $db_inst
    }
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr total }
  }
  set sorted [expr {[llength [dict get $flops core_clk]] + [llength [dict get $flops apb_clk]]}]
  if {$sorted != $total} {
    error "scan: $total scan flops, but only $sorted are clocked by core_clk or apb_clk alone"
  }

  # Order each band
  set chains {}
  set by_x [lsort -real -index 1 [lmap inst [dict get $flops core_clk] {list $inst [centre_x $inst]}]]
  set count [llength $by_x]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [serpentine [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]]
  }
  lappend chains [serpentine [dict get $flops apb_clk]]

  # Connect scan_in to the first SI, each QN to the next SI, the last QN to scan_out
  set output [open $chain_file w]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {![llength $members]} { error "scan: chain $chain is empty" }
    members_avoid_synchronizer_end members

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      remove_unloaded_net $old
    }
    $port connect $previous

    puts "scan: chain $chain has [llength $members] flops"
    puts $output "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
    foreach inst $members { puts $output "  [$inst getName]" }
  }
  close $output

  # Remove the tie cells that held scan_out low
  foreach inst [$block getInsts] {
    if {![regexp {^TIE(HI|LO)x} [[$inst getMaster] getName] -> kind]} continue
    set net [[$inst findITerm [expr {$kind eq "HI" ? "H" : "L"}]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
  return [llength $chains]
}

# Remove a net that drives nothing, with the buffers and tie cells that fed
# it. Without this the buffer that held scan_out low stays on a net of the
# port's name, which the written netlist then shows as a second driver.
proc remove_unloaded_net {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unloaded_net $input }
  }
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up the west half by y, then down the east half
proc serpentine {members} {
  set by_x [lsort -integer -index 1 [lmap inst $members {list $inst [centre_x $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 1 [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {
    list [lindex $entry 0] [centre_y [lindex $entry 0]]}]]
  set east [lsort -integer -decreasing -index 1 [lmap entry [lrange $by_x $half end] {
    list [lindex $entry 0] [centre_y [lindex $entry 0]]}]]
  return [concat [lmap entry $west {lindex $entry 0}] [lmap entry $east {lindex $entry 0}]]
}

# A chain must not end on a synchronizer's first stage, whose output the
# crossing check expects to reach only the second stage: swap it inwards.
proc members_avoid_synchronizer_end {name} {
  upvar $name members
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_synchronizer_first_stage [lindex $members $index]]} break
  }
  if {$index < 0} { error "scan: a chain holds only synchronizer first stages" }
  set last [lindex $members end]
  lset members end [lindex $members $index]
  lset members $index $last
}

proc is_synchronizer_first_stage {inst} {
  return [regexp {\.stage_1(\$|_reg|\[|$)} [$inst getName]]
}
