source [file dirname [info script]]/../lib/read.tcl

# Functional-mode timing of one layout, slow corner for setup and fast for hold, on its own extraction.
set name $::env(ECO1_TIMING_NAME)
read_timing_libraries
read_db $::env(ECO1_TIMING_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_extracted ${name}_timing

set report $build_dir/reports/$name.timing.txt
set handle [open $report w]
puts $handle "worst setup paths, slow corner"
close $handle
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format summary >> $report
set handle [open $report a]
puts $handle "worst hold paths, fast corner"
close $handle
report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format summary >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
file delete $build_dir/${name}_timing.spef
