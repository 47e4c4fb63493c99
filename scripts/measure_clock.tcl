source [file dirname [info script]]/measure_read.tcl
if {[llength $corner_names] != 1} {
  error "set MEASURE_CORNER to slow or fast, since arrivals are only taken from one corner"
}
read_routed

# Insertion delay is the late arrival at the clock pins of flops and macros, derate included.
# Skew is the spread of those arrivals. Clock gate pins are left out, since they sit upstream of
# their own leaves by construction.
set corner [lindex $corner_names 0]
open_excerpt clock_$corner
set table [open $::measure_dir/clock_$corner.tsv w]
puts $table "clock\tsinks\tinsert_min\tinsert_max\tskew\ttarget"
say [format "%-5s %-6s %6s %10s %10s %8s %8s %8s" clock corner sinks "insert min" "insert max" skew target note]
set misses 0
set extremes {}
foreach clock_name {clk pclk} {
  set arrivals {}
  set registers [all_registers -clock $clock_name -edge_triggered]
  if {[llength $registers] > 0} {
    foreach pin [get_pins -of_objects $registers -filter "is_clock==1"] {
      lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
  if {[llength $arrivals] == 0} {
    say "$clock_name: no clock pins found"
    incr misses
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] low earliest
  lassign [lindex $arrivals end] high latest
  set skew [expr {$high - $low}]
  set within [expr {$skew <= $cts_max_skew}]
  say [format "%-5s %-6s %6d %10.1f %10.1f %8.1f %8.1f %8s" $clock_name $corner [llength $arrivals] $low $high \
    $skew $cts_max_skew [expr {$within ? "within" : "over"}]]
  puts $table [join [list $clock_name [llength $arrivals] [format %.1f $low] [format %.1f $high] [format %.1f $skew] \
    $cts_max_skew] \t]
  lappend extremes "$clock_name earliest $earliest, latest $latest"
}
close $table
foreach line $extremes {
  say $line
}
# The specification sets no skew limit, so the tree's own target is reported,
# not enforced. The clock limits that bind are sign-off's clocks check.
say "times in ps, target is the clock tree bound of the flow"
close_excerpt $misses
