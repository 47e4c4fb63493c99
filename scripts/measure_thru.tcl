source [file dirname [info script]]/measure_read.tcl
if {[llength $corner_names] != 1} {
  error "set MEASURE_CORNER to slow or fast, since each corner is timed alone"
}
read_routed
set corner [lindex $corner_names 0]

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

proc worst_slack {from to delay} {
  set worst ""
  foreach path [find_timing_paths -from $from -to $to -path_delay $delay -corner $::corner \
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
  return [llength [find_timing_paths -from $from -to $to -path_delay max -corner $::corner \
                     -group_path_count 100000 -endpoint_path_count 1]]
}

open_excerpt thru_$corner
set table [open $::measure_dir/thru_$corner.tsv w]
puts $table "segment\tsetup\thold\tendpoints\ttimed"
say "through bus, two cycles pin to pin, worst slack in ps at the $corner corner"
say [format "%-28s %8s %8s %10s %8s" segment setup hold endpoints result]
set misses 0
foreach {name from to} $segments {
  set reached [endpoints $from $to]
  set expected [llength $to]
  set setup [worst_slack $from $to max]
  set hold [worst_slack $from $to min]
  set ok [expr {$reached == $expected && $setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}]
  say [format "%-28s %8s %8s %10s %8s" $name [slack_text $setup] [slack_text $hold] "$reached/$expected" \
    [expr {$ok ? "pass" : "MISS"}]]
  puts $table "$name\t[slack_text $setup]\t[slack_text $hold]\t$expected\t$reached"
  incr misses [expr {!$ok}]
}
close $table
close_excerpt $misses
