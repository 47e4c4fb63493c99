source [file dirname [info script]]/../lib/read.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/eco.tcl

read_stage route
read_extracted eco_before
set before [cell_snapshot]
global_route -start_incremental

# EDITS
# Each change is a command on the routed database, such as a resize (replace_cell),
# a buffer (insert_buffer -net_name -buffer_name) or a hold repair.
set edits {}
foreach edit $edits {
  eval $edit
}

# REROUTE
detailed_placement
reroute_touched $before $build_dir/reports/eco.drc.rpt

save_stage eco
read_extracted eco
report_timing_summary eco
