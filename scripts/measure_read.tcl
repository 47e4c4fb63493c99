source flow/lib/read.tcl

# One corner only when a figure needs the arrival times of that corner alone.
if {[info exists ::env(MEASURE_CORNER)]} {
  set corner_names [list $::env(MEASURE_CORNER)]
  set corner_tags  [list $::env(MEASURE_CORNER) [dict get {slow SS fast FF} $::env(MEASURE_CORNER)]]
}

set measure_dir $::build_dir/measure
if {[info exists ::env(MEASURE_DIR)]} {
  set measure_dir $::env(MEASURE_DIR)
}
file mkdir $measure_dir

proc read_routed {} {
  read_stage final
  read_spef $::build_dir/final.spef
}

# Lines go to the log and to the excerpt of the measurement.
proc open_excerpt {name} {
  set ::excerpt [open $::measure_dir/$name.txt w]
}

proc say {line} {
  puts $line
  puts $::excerpt $line
}

proc close_excerpt {misses} {
  if {$misses > 0} {
    say "FAIL: $misses miss(es)"
  } else {
    say "PASS"
  }
  close $::excerpt
  exit [expr {$misses > 0}]
}

proc slack_text {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}
