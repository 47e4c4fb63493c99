proc report_floorplan {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set macros [expr {$macros + [inst_area $inst]}]
    } else {
      set cells [expr {$cells + [inst_area $inst]}]
    }
  }
  set report [open $::build_dir/reports/$stage.txt w]
  foreach out [list stdout $report] {
    puts $out [format "%s: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" $stage \
      [to_um [$core dx]] [to_um [$core dy]] $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}]]
  }
  close $report
}

proc report_timing_summary {stage} {
  set report $::build_dir/reports/$stage.txt
  report_floorplan $stage
  report_worst_slack -max >> $report
  report_tns >> $report
  report_worst_slack -min >> $report
  foreach corner $::corner_names {
    set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
    report_checks -path_delay $path_delay -corner $corner -group_path_count 5 -format end >> $report
  }
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $::build_dir/reports/$stage.paths.txt
  report_design_area >> $report
}

# A global route that is kept only for its overflow figures.
proc report_congestion {stage} {
  global_route -allow_congestion -verbose \
    -congestion_report_file $::build_dir/reports/$stage.congestion.rpt
}

# Stops the stage on any unconstrained endpoint or unclocked register.
proc check_constrained {stage} {
  set file $::build_dir/reports/$stage.unconstrained.txt
  check_setup -unconstrained_endpoints -no_clock -verbose > $file
  set handle [open $file]
  set findings [regexp -all -line {^Warning: There (is|are) } [read $handle]]
  close $handle
  if {$findings > 0} {
    error "$stage: unconstrained endpoints or unclocked registers, see $file"
  }
}
