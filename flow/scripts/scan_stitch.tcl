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

# Scan chain order by clock leaf

# Order each chain again once the tree is built, cluster by cluster of the
# flops that share a leaf clock net, so that each shift path runs between
# flops with nearly the same clock arrival. Stitched by place alone, the
# chains crossed between leaf nets and clock-gate branches at almost every
# flop, and the shift paths took 4,079 of the 6,367 hold buffers of run
# route-4. Each chain keeps its flops, its ports and its first stage.
proc reorder_scan_chains {chain_file new_file} {
  set block [ord::get_db_block]
  set input [open $chain_file]
  set chains {}
  while {[gets $input line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> chain scan_in scan_out count]} {
      lappend chains [list $chain $scan_in $scan_out $count {}]
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "scan: $name of $chain_file is not in the design" }
      set last [lindex $chains end]
      lset chains end 4 [concat [lindex $last 4] [list $inst]]
    }
  }
  close $input

  # Take the clock arrival at SS of every core_clk register, and their mean
  set mean [mean_register_arrival core_clk ss]
  set arrivals [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[catch {clock_arrival $pin ss} arrival]} continue
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $arrival
  }
  puts [format "scan: mean clock arrival of core_clk %.1f ps at SS" $mean]

  set output [open $new_file w]
  set crossings_before 0
  set crossings_after 0
  foreach entry $chains {
    lassign $entry chain scan_in scan_out count members
    if {[llength $members] != $count} { error "scan: chain $chain lists [llength $members] flops, not $count" }
    incr crossings_before [leaf_crossings $members]

    # End a core_clk chain on a register near its scan_out pin whose
    # arrival is near the mean. The last flop is the register of scan_out,
    # and in run route-8 chain 0 ended on a gated weight staging register
    # 59 ps after the mean, beyond the skew limit at the port registers.
    set end ""
    if {[dict exists $arrivals [[lindex $members 0] getName]]} {
      set end [chain_end_register $members $arrivals $mean [$block findBTerm $scan_out]]
      puts [format "scan: chain %d ends on %s, %+.1f ps from the mean" $chain [$end getName] \
        [expr {[dict get $arrivals [$end getName]] - $mean}]]
    }

    # Walk the leaf clusters from the chain's first flop, nearest first,
    # with the end register's cluster last and that register at its end
    set clusters [dict create]
    set end_leaf ""
    foreach inst $members {
      if {$inst eq $end} {
        set end_leaf [[[$inst findITerm CLK] getNet] getName]
        continue
      }
      dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set last_cluster {}
    if {$end_leaf ne "" && [dict exists $clusters $end_leaf]} {
      set last_cluster [dict get $clusters $end_leaf]
      dict unset clusters $end_leaf
    }
    set first [lindex $members 0]
    set x [centre_x $first]
    set y [centre_y $first]
    set order {}
    foreach phase {rest last} {
      if {$phase eq "last"} {
        if {![llength $last_cluster]} break
        set clusters [dict create $end_leaf $last_cluster]
      }
      while {[dict size $clusters]} {
        set best ""
        set best_distance 0
        dict for {leaf insts} $clusters {
          foreach inst $insts {
            set distance [expr {abs([centre_x $inst] - $x) + abs([centre_y $inst] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $leaf
              set best_distance $distance
            }
          }
        }
        set remaining [dict get $clusters $best]
        dict unset clusters $best
        while {[llength $remaining]} {
          set index 0
          set best_distance -1
          for {set i 0} {$i < [llength $remaining]} {incr i} {
            set inst [lindex $remaining $i]
            set distance [expr {abs([centre_x $inst] - $x) + abs([centre_y $inst] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
              set index $i
              set best_distance $distance
            }
          }
          set inst [lindex $remaining $index]
          set remaining [lreplace $remaining $index $index]
          lappend order $inst
          set x [centre_x $inst]
          set y [centre_y $inst]
        }
      }
    }
    if {$end ne ""} { lappend order $end }
    members_avoid_synchronizer_end order
    incr crossings_after [leaf_crossings $order]

    # Move the tail first: the buffer or port that took the old last flop's
    # output takes the new last flop's
    set old_last [[lindex $members end] findITerm QN]
    set new_last [[lindex $order end] findITerm QN]
    if {$old_last ne $new_last} {
      set tail_load [chain_tail_load [$old_last getNet] $scan_out]
      if {[llength $tail_load] != 1} { error "scan: the tail of chain $chain does not reach $scan_out" }
      set tail_load [lindex $tail_load 0]
      set old_net [$old_last getNet]
      $tail_load disconnect
      $tail_load connect [$new_last getNet]
      # Keep the port's name on the port's net, or the netlist shows two
      # drivers of one name
      if {[$tail_load getName] eq $scan_out && [$old_net getName] eq $scan_out} {
        $old_net rename "scan_[[lindex $members end] getName]"
        [$new_last getNet] rename $scan_out
      }
    }

    # Connect each SI to its new predecessor, the first to the chain's input
    set head [[[lindex $members 0] findITerm SI] getNet]
    set old_nets {}
    set previous $head
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        $si disconnect
        $si connect $previous
        lappend old_nets [$old getName]
      }
      set previous [[$inst findITerm QN] getNet]
    }
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} { remove_unloaded_net $net }
    }

    puts $output "chain $chain $scan_in $scan_out [llength $order]"
    foreach inst $order { puts $output "  [$inst getName]" }
  }
  close $output
  puts "scan: chains ordered by leaf clock net, $crossings_before leaf changes along the chains before, $crossings_after after"
}

# Pick the register nearest the scan_out pin among the ungated ones whose
# arrival lies within 10 ps of the mean, or else among all within 5 ps, or
# else the one nearest the mean. Ungated registers hang on the tree that the
# port budgets count from, so their arrival follows the mean at every
# corner. Chain 0 runs through the MAC array, which has 2 ungated registers.
proc chain_end_register {members arrivals mean port} {
  set box [$port getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_cost {}
  foreach inst $members {
    if {[is_synchronizer_first_stage $inst]} continue
    set name [$inst getName]
    if {![dict exists $arrivals $name]} continue
    set offset [expr {abs([dict get $arrivals $name] - $mean)}]
    set ungated [string match *core_clk_regs [[[$inst findITerm CLK] getNet] getName]]
    set distance [expr {abs([centre_x $inst] - $port_x) + abs([centre_y $inst] - $port_y)}]
    if {$ungated && $offset <= 10.0} {
      set cost [list 0 $distance]
    } elseif {$offset <= 5.0} {
      set cost [list 1 $distance]
    } else {
      set cost [list 2 $offset]
    }
    if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0]
        || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "scan: no register of core_clk in the chain" }
  return $best
}

# Count the places where a chain passes from one leaf clock net to another
proc leaf_crossings {members} {
  set count 0
  set previous ""
  foreach inst $members {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr count }
    set previous $leaf
  }
  return $count
}

# The pin that carries a chain's last output to its scan_out port: the port
# itself, or the input of the first buffer in front of it
proc chain_tail_load {net scan_out} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $scan_out} { lappend loads $bterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set deeper [chain_tail_load [$output getNet] $scan_out]
    if {![llength $deeper]} continue

    # Move a buffer only if its output leads to scan_out alone. In run
    # route-14 the flop's own output buffer also fed a gate of the register
    # file, which then took the new last flop's output.
    set sinks [llength [[$output getNet] getBTerms]]
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} { incr sinks }
    }
    if {$sinks == [llength $deeper]} {
      lappend loads $iterm
    } else {
      lappend loads {*}$deeper
    }
  }
  return $loads
}
