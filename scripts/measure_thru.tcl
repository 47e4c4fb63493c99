source [file dirname [info script]]/measure_read.tcl
read_routed

# STATIONS
# The clock gates of each station belong to it, since their enables close the same edge.
set north [get_cells u_thru.*north*]
set south [get_cells u_thru.*south*]
set north_pins [get_ports {dma_n_valid dma_n_be[*] dma_n_data[*]}]
set south_pins [get_ports {dma_s_valid dma_s_be[*] dma_s_data[*]}]
set segments [list \
  "north pin to north station" $north_pins $north \
  "north to south station"     $north $south \
  "south station to south pin" $south $south_pins]

proc worst_slack {from to delay corner} {
  set worst ""
  foreach path [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Every register and gate of a station, and every south pin, must end a timed path.
proc endpoints {from to} {
  return [llength [find_timing_paths -from $from -to $to -path_delay max -corner slow \
                     -group_path_count 100000 -endpoint_path_count 1]]
}

open_excerpt thru
say "through bus, two cycles pin to pin, worst slack in ps"
say [format "%-28s %-6s %8s %8s %8s" segment corner setup hold result]
set misses 0
set coverage {}
foreach {name from to} $segments {
  set reached [endpoints $from $to]
  set expected [llength $to]
  lappend coverage [format "%s: %d of %d endpoints timed" $name $reached $expected]
  incr misses [expr {$reached != $expected}]
  foreach corner {slow fast} {
    set setup [worst_slack $from $to max $corner]
    set hold [worst_slack $from $to min $corner]
    set ok [expr {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}]
    say [format "%-28s %-6s %8s %8s %8s" $name $corner [slack_text $setup] [slack_text $hold] \
      [expr {$ok ? "pass" : "MISS"}]]
    incr misses [expr {!$ok}]
  }
}
foreach line $coverage {
  say $line
}
close_excerpt $misses
