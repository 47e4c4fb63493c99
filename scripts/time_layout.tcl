source [file dirname [info script]]/../flow/lib/read.tcl

# Timing of one routed database against the current constraints, setup at the slow corner and hold
# at the fast one, each on its own extraction. Every violating endpoint is listed with its worst
# path, so that the violations can be sorted by class.
set out $::env(TIME_OUT)
file mkdir $out
read_timing_libraries
read_db $::env(TIME_DB)
set ::clock_tree_built 1
read_constraints $::env(TIME_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(TIME_SPEF_SLOW)
read_spef -corner fast $::env(TIME_SPEF_FAST)

# SUMMARY
report_worst_slack -max > $out/summary.txt
report_tns -max >> $out/summary.txt
report_worst_slack -min >> $out/summary.txt
report_tns -min >> $out/summary.txt

# ENDPOINTS BELOW THE SLACK BOUND
# TIME_SLACK_MAX (ps, 0 by default) lists the endpoints that violate, or with a positive bound also
# those that pass with less margin, so that a closed layout still shows its classes.
set bound 0
if {[info exists ::env(TIME_SLACK_MAX)]} {
  set bound $::env(TIME_SLACK_MAX)
}
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound \
  -format end > $out/setup_endpoints.txt
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound \
  -format end > $out/hold_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound \
  -format summary > $out/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound \
  -format summary > $out/hold_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  > $out/setup_worst.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 > $out/hold_worst.txt
