source [file dirname [info script]]/read.tcl
source $flow_dir/lib/reports.tcl

read_stage cts

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/reports/route.congestion.rpt
estimate_parasitics -global_routing

# REPAIR
# Wires on their global routes run longer than the placement estimate, so slew and capacitance are
# repaired again before timing. The margins cover the step from global routes to extraction.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# ROUTED REPAIR
# Slew and hold are checked again on extracted wires, and only the nets that repair touched are
# routed again.
source $flow_dir/lib/eco.tcl
read_extracted route_before
set before [cell_snapshot]
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
reroute_touched $before $build_dir/reports/route.drc.rpt

save_stage route
read_extracted route
report_timing_summary route
