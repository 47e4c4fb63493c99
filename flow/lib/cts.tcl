source [file dirname [info script]]/read.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/reports.tcl

read_stage place

# The fences end with placement. Clock and hold buffers join no group, and fences that stay crowd
# them along their edges, where the router then runs short of tracks.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

source $block_dir/clock.tcl
scan_reorder
scan_enable_retile
write_chains $build_dir/scan_chains.txt

# The constraints are read again once the tree stands, so port budgets count from the real latency.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage cts
report_timing_summary cts
report_clock_skew >> $build_dir/reports/cts.txt
