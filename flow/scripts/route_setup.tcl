# Corners for the clock tree and routing stages

# Read one process corner's libraries, into a named corner if given. The
# fast RVT folder also holds a later release of the SIMPLE library with
# other arcs, so each file is named by the release that matches the slow one.
proc read_process_libraries {process {corner ""}} {
  global platform_dir macro_masters
  set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {LVT RVT SLVT} {
    foreach file {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
                  SIMPLE_%s_nldm_211120.lib.gz SEQ_%s_nldm_220123.lib} {
      read_liberty {*}$options $platform_dir/lib/NLDM/asap7sc7p5t_[format $file ${vt}_$process]
    }
  }
  foreach name $macro_masters {
    read_liberty {*}$options $platform_dir/lib/NLDM/$name.lib
  }
}

# Load the slow and fast libraries as corners ss and ff, then the database
# and its constraints. Once the tree is built, the port budgets in the SDC
# count from the propagated clocks.
proc open_corners {database {tree_built 0}} {
  define_corners ss ff
  read_process_libraries SS ss
  read_process_libraries FF ff
  read_db $database
  set ::clock_tree_built $tree_built
  read_sdc $::project_root/constraints/func.sdc
  source $::env(SET_RC_TCL)

  # Leave scan_en free, so that shift paths get hold repair
  unset_case_analysis [get_ports scan_en]
}

# Append a line to a report and print it
proc report_line {report line} {
  set output [open $report a]
  puts $output $line
  close $output
  puts "[file rootname [file tail [info script]]]: $line"
}

# Worst slack at one corner in ps, max for setup and min for hold
proc worst_slack_at {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# Total negative setup slack at one corner in ps
proc tns_at {corner} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
}

# Clock tree
set cts_buffer BUFx12_ASAP7_75t_L
set sram_clock_lead 40.0
set setup_margin 0.0
set hold_margin 10.0

# Routing
set route_adjustment 0.10
