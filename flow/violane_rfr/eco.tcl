source [file dirname [info script]]/../lib/read.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/eco.tcl

# The routed database is timed in shift mode here. The flow repairs hold in the functional mode
# only, and in shift mode the reset inputs are ordinary ports with a 0 ps minimum input delay, so
# their first synchronizer stage misses hold by about 15 ps at the fast corner.
read_stage route $::env(SHIFT_SDC_FILE)
read_extracted eco_before
set before [cell_snapshot]
global_route -start_incremental

# SHIFT MODE HOLD
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -min

# REROUTE
detailed_placement
reroute_touched $before $build_dir/reports/eco.drc.rpt

save_stage eco
