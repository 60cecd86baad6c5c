# Libraries and settings for every stage

set platform_dir $::env(PLATFORM_DIR)
set flow_build $::env(FLOW_BUILD)
set run_dir $::env(RUN_DIR)
set project_root $::env(PROJECT_ROOT)
set macro_masters {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
source $project_root/flow/scripts/settings.tcl

# Silence the kit's known Liberty warning (STA-1212)
source $platform_dir/liberty_suppressions.tcl

# Read the slow corner, standard cells first so that their ps and fF set the units
proc read_libraries {} {
  global platform_dir macro_masters
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
  }
  foreach name $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$name.lib
  }
}

proc read_lefs {} {
  global platform_dir macro_masters
  read_lef $::env(TECH_LEF)
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $macro_masters {
    read_lef $platform_dir/lef/$name.lef
  }
}

# Open the previous stage's database with its libraries and constraints
proc open_stage {database} {
  read_libraries
  read_db $database
  read_sdc $::project_root/constraints/func.sdc
  source $::env(SET_RC_TCL)

  # Leave scan_en free, so that its net is buffered and the shift paths are
  # repaired. The sign-off modes hold it by case analysis.
  unset_case_analysis [get_ports scan_en]
}

# Give the cut layers the via resistance of the platform's RC settings.
# The technology LEF has none, so extraction took every via at 0 ohm, and
# the routed clock arrivals at FF came out up to 15 ps earlier than in
# sign-off, which sets these values before it extracts (run route-8).
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  set count 0
  set settings [open $::env(SET_RC_TCL)]
  while {[gets $settings line] >= 0} {
    if {![regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kilohms]} continue
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} continue
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  close $settings
  if {$count == 0} { error "setup: no via resistance in $::env(SET_RC_TCL)" }
}

set_thread_count $::env(NUM_CORES)

# Print a step with the time since the stage started
set stage_start [clock seconds]
proc progress {message} {
  puts [format "%s: %s (%d s)" [file rootname [file tail [info script]]] $message [expr {[clock seconds] - $::stage_start}]]
}
