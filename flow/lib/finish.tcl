source [file dirname [info script]]/read.tcl
source $flow_dir/lib/reports.tcl

read_stage eco

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage final
read_extracted final
report_timing_summary final
