source [file dirname [info script]]/../lib/read.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/eco.tcl

# The routed database is repaired once more on its own extraction, with the layout constraints.
read_stage route
read_extracted eco_before
set before [cell_snapshot]
global_route -start_incremental

# SLEW, CAPACITANCE AND HOLD
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin

# REROUTE
detailed_placement
reroute_touched $before $build_dir/reports/eco.drc.rpt

save_stage eco
read_extracted eco
report_timing_summary eco
report_check_types -max_slew -max_capacitance -violators >> $build_dir/reports/eco.txt
# Each mode's hold is reported from its own constraints. Shift goes first, because constraints
# read later add to those before, and the functional reset exception would hide shift-mode hold on
# the reset inputs. Setup is left to the sign-off run, which reads each mode alone.
foreach {mode sdc} [list shift $::env(SHIFT_SDC_FILE) func $::env(SDC_FILE)] {
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  puts "eco: $mode mode"
  report_worst_slack -min
}
