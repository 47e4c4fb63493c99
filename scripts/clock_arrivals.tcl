source [file dirname [info script]]/../flow/lib/read.tcl

# Clock arrival at the registers of clk at the slow corner, by the kind of gate in front of each:
# none, a gate that the RTL places (u_icg) or one that synthesis inferred (clockgate). Port budgets
# count from the mean arrival, so a kind that arrives late moves every port's budget.
# CLOCK_DB, CLOCK_SPEF and CLOCK_OUT name the database, its slow extraction and the report.
read_timing_libraries
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CLOCK_SPEF)

proc gate_kind {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0} {
      return none
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [expr {[string match *u_icg* [get_full_name $cell]] ? "rtl" : "inferred"}]
    }
    set input [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $input] != 1} {
      return none
    }
    set net [get_nets -of_objects $input]
  }
  return none
}

set sums [dict create]
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  set kind [gate_kind $pin]
  dict lappend sums $kind $arrival
  dict lappend sums all $arrival
}
set out [open $::env(CLOCK_OUT) w]
puts $out [format "%-9s %7s %9s %9s %9s" kind sinks mean min max]
foreach kind {none rtl inferred all} {
  if {![dict exists $sums $kind]} {
    puts $out [format "%-9s %7d" $kind 0]
    continue
  }
  set values [lsort -real [dict get $sums $kind]]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  puts $out [format "%-9s %7d %9.1f %9.1f %9.1f" $kind [llength $values] [expr {$total / [llength $values]}] \
    [lindex $values 0] [lindex $values end]]
}
close $out
