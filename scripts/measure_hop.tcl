source [file dirname [info script]]/measure_read.tcl
if {[llength $corner_names] != 1} {
  error "set MEASURE_CORNER to slow or fast, since each corner is timed alone"
}
read_routed

set walkers 7
set banks 8
set corner [lindex $corner_names 0]

# REGISTER GROUPS
# Flat names are matched by regular expression, because bit indices such as [1] and [10] cannot
# be told apart by a glob.
set walk_cells {}
foreach cell [get_cells u_walk.*] {
  lappend walk_cells [list [get_full_name $cell] $cell]
}

proc cells_matching {pattern} {
  set found {}
  foreach entry $::walk_cells {
    if {[regexp "^$pattern\$" [lindex $entry 0]]} {
      lappend found [lindex $entry 1]
    }
  }
  if {[llength $found] == 0} {
    error "no cell matches $pattern"
  }
  return $found
}

# Bits b*width to b*width+width-1 of a packed per-bank station vector.
proc station_bits {name bank width} {
  set bits {}
  for {set bit [expr {$bank * $width}]} {$bit < ($bank + 1) * $width} {incr bit} {
    lappend bits "$bit"
  }
  return [cells_matching [format {u_walk\.u_xbar\.%s\[(%s)\]\$.*} $name [join $bits |]]]
}

# Setup and hold slack of the worst path between two groups, empty where none is timed.
proc worst_slacks {from to} {
  set result {}
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -from $from -to $to -path_delay $delay -corner $::corner \
                    -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend result $worst
  }
  return $result
}

# The clock gates of the return station and of the walker queue close the same edges as their
# registers, so their enables are timed with them.
for {set walker 0} {$walker < $walkers} {incr walker} {
  set request($walker) [cells_matching "u_walk\\.g_walker\\\[$walker\\\]\\.u_walker\\.request_.*"]
  set descriptor($walker) [cells_matching \
    "u_walk\\.g_walker\\\[$walker\\\]\\.u_walker\\.((request|entry)_.*|g_entry_gate.*)"]
  set return_station($walker) [cells_matching \
    "u_walk\\.u_xbar\\.(g_return\\\[$walker\\\]\\.station.*|return_(valid|retry)\\\[$walker\\\]\\$.*)"]
  set return_gate($walker) [cells_matching "u_walk\\.u_xbar\\.g_return\\\[$walker\\\]\\.u_gate.*"]
}
for {set bank 0} {$bank < $banks} {incr bank} {
  set prefix "u_walk\\.g_bank\\\[$bank\\\]\\.u_bank"
  set station($bank) [concat [station_bits station_valid $bank 1] [station_bits station_walker $bank 3] \
                        [station_bits station_index $bank 8]]
  set address($bank) [cells_matching "$prefix\\.address_.*"]
  set macros($bank) [cells_matching "$prefix\\.u_(lo|hi)\\.u_macro"]
  set data($bank) [cells_matching "$prefix\\.data_.*"]
}

# SEGMENTS
# The segments that end at edges 2 to 4 belong to a bank and the one that ends at edge 6 to a walker,
# so they are timed once and shared by the pairs.
for {set bank 0} {$bank < $banks} {incr bank} {
  set to_address($bank) [worst_slacks $station($bank) $address($bank)]
  set to_macro($bank) [worst_slacks $address($bank) $macros($bank)]
  set from_macro($bank) [worst_slacks $macros($bank) $data($bank)]
}
for {set walker 0} {$walker < $walkers} {incr walker} {
  set to_walker($walker) [worst_slacks $return_station($walker) $descriptor($walker)]
}

# TABLES
set segment_names {0-1 1-2 2-3 3-4 4-5 5-6}
set table [open $::measure_dir/hop_$corner.tsv w]
puts $table "walker\tbank\tsegment\tsetup\thold"
set misses 0
set rows {}
for {set walker 0} {$walker < $walkers} {incr walker} {
  for {set bank 0} {$bank < $banks} {incr bank} {
    set segments [list [worst_slacks $request($walker) $station($bank)] $to_address($bank) $to_macro($bank) \
                    $from_macro($bank) \
                    [worst_slacks $data($bank) [concat $return_station($walker) $return_gate($walker)]] \
                    $to_walker($walker)]
    set row [list $walker $bank]
    foreach name $segment_names slacks $segments {
      lassign $slacks setup hold
      puts $table "$walker\t$bank\t$name\t[slack_text $setup]\t[slack_text $hold]"
      foreach slack $slacks {
        if {$slack eq "" || $slack < 0} {
          incr misses
        }
      }
      lappend row $setup $hold
    }
    lappend rows $row
  }
}
close $table

proc worst_of {values} {
  set worst ""
  foreach value $values {
    if {$value ne "" && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

open_excerpt hop_$corner
say "list hop in six cycles, worst slack in ps at the $corner corner from edge n-1 to edge n"
say "edges 3 and 4 rest on the typical-only view of the SRAM macros and are estimates"
foreach {check offset} {setup 2 hold 3} {
  say ""
  say [format "%-6s %-6s %-4s %8s %8s %8s %9s %9s %8s %8s" $check walker bank 0-1 1-2 2-3(est) 3-4(est) 4-5 5-6 worst]
  set columns [lrepeat 6 {}]
  foreach row $rows {
    set values {}
    for {set index 0} {$index < 6} {incr index} {
      set value [lindex $row [expr {$offset + 2 * $index}]]
      lappend values $value
      lset columns $index [concat [lindex $columns $index] [list $value]]
    }
    say [format "%-6s %-6d %-4d %8s %8s %8s %9s %9s %8s %8s" "" {*}[lrange $row 0 1] \
      {*}[lmap value $values {slack_text $value}] [slack_text [worst_of $values]]]
  }
  say [format "%-6s %-6s %-4s %8s %8s %8s %9s %9s %8s" "" worst "" {*}[lmap column $columns {slack_text [worst_of $column]}]]
}
close_excerpt $misses
