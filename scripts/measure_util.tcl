source [file dirname [info script]]/measure_read.tcl
read_routed

# STARTING FIGURES
set floorplan_report $::build_dir/reports/floorplan.txt
if {[info exists ::env(MEASURE_FLOORPLAN)]} {
  set floorplan_report $::env(MEASURE_FLOORPLAN)
}
set handle [open $floorplan_report]
set floorplan [read $handle]
close $handle
if {![regexp {core ([\d.]+) x ([\d.]+) um.*utilization ([\d.]+)%} $floorplan -> start_width start_height start_util]} {
  error "cannot parse $floorplan_report"
}

# FINAL FIGURES
# Counted as the flow reports it, fillers and decaps left out and taps counted.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[$master isBlock]} {
    set macros [expr {$macros + [inst_area $inst]}]
  } else {
    set cells [expr {$cells + [inst_area $inst]}]
  }
}
set final_util [expr {100.0 * ($cells + $macros) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]

# LIMITS
set target_util [expr {100.0 * $core_utilization}]
set util_tolerance 1.0      ;# points, for the rounding of the core to whole row pairs
set aspect_tolerance 0.01   ;# relative

open_excerpt util
say [format "%-24s %12s %12s %8s" item measured target result]
set misses 0
set start_ok [expr {abs($start_util - $target_util) <= $util_tolerance}]
set aspect_ok [expr {abs($aspect / $core_aspect - 1.0) <= $aspect_tolerance}]
set core_ok [expr {abs($start_width - $core_width) < 0.01 && abs($start_height - $core_height) < 0.01}]
say [format "%-24s %11.1f%% %8.0f%% +-%.0f %8s" "starting utilization" $start_util $target_util $util_tolerance \
  [expr {$start_ok ? "pass" : "MISS"}]]
say [format "%-24s %11.1f%% %12s %8s" "final utilization" $final_util - -]
say [format "%-24s %12.3f %12.2f %8s" "aspect ratio" $aspect $core_aspect [expr {$aspect_ok ? "pass" : "MISS"}]]
say [format "%-24s %12s %12s %8s" "core, um" [format "%.2f x %.2f" $core_width $core_height] \
  [format "%.2f x %.2f" $start_width $start_height] [expr {$core_ok ? "pass" : "MISS"}]]
say [format "cells %.0f um2, macros %.0f um2, growth since floorplan %.1f points" $cells $macros \
  [expr {$final_util - $start_util}]]
incr misses [expr {!$start_ok + !$aspect_ok + !$core_ok}]
close_excerpt $misses
