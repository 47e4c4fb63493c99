#!/usr/bin/env tclsh

if {[llength $argv] != 6} {
  puts stderr "usage: check_views.tcl CORNER TOLERANCE FLAT.tsv MODEL.tsv SIGNOFF.tsv REPORT"
  exit 2
}
lassign $argv corner tolerance flat_file model_file signoff_file report_file

proc read_table {file} {
  set handle [open $file]
  gets $handle
  set rows {}
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] interface port direction setup hold
    dict set rows $port [list $interface $setup $hold]
  }
  close $handle
  if {[dict size $rows] == 0} {
    error "$file holds no ports"
  }
  return $rows
}

set flat [read_table $flat_file]
set model [read_table $model_file]
set signoff [read_table $signoff_file]

set report [open $report_file w]
set table [open [file rootname $report_file].tsv w]
puts $table "interface\tport\tflat_setup\tmodel_setup\tflat_hold\tmodel_hold\tresult"
proc say {line} {
  puts $line
  puts $::report $line
}

# MODEL AGAINST THE ROUTED BLOCK
say "timing model against the routed block at $corner, slack in ps, tolerance $tolerance ps"
say [format "%-9s %-16s %9s %9s %7s %9s %9s %7s  %s" interface port "flat su" "model su" diff "flat ho" "model ho" diff result]
set misses 0
set worst {}
dict for {port row} $flat {
  lassign $row interface flat_setup flat_hold
  if {![dict exists $model $port]} {
    say [format "%-9s %-16s  not timed in the model" $interface $port]
    puts $table [join [list $interface $port $flat_setup none $flat_hold none miss] \t]
    incr misses
    continue
  }
  lassign [dict get $model $port] model_interface model_setup model_hold
  set differences {}
  set ok 1
  foreach flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] {
    if {![string is double -strict $flat_value] || ![string is double -strict $model_value]} {
      lappend differences none
      set ok 0
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    lappend differences [format %+.1f $difference]
    if {abs($difference) > $tolerance} {
      set ok 0
    }
    if {![dict exists $worst $interface] || abs($difference) > abs([dict get $worst $interface])} {
      dict set worst $interface $difference
    }
  }
  if {!$ok} {
    incr misses
  }
  say [format "%-9s %-16s %9s %9s %7s %9s %9s %7s  %s" $interface $port $flat_setup $model_setup \
    [lindex $differences 0] $flat_hold $model_hold [lindex $differences 1] [expr {$ok ? "pass" : "MISS"}]]
  puts $table [join [list $interface $port $flat_setup $model_setup $flat_hold $model_hold \
    [expr {$ok ? "pass" : "miss"}]] \t]
}
close $table
say ""
say "largest difference by interface (model less flat, ps):"
dict for {interface difference} $worst {
  say [format "  %-9s %+.1f" $interface $difference]
}

# HAND-OFF CONSTRAINTS AGAINST SIGN-OFF
# The hand-off constraints count from the clock port, so output paths lose the reconvergence
# credit that the reference register gives them. They may read a port tighter than sign-off,
# never looser by more than the rounding of their delays to 0.1 ps.
set looser 0
set tightest 0.0
dict for {port row} $signoff {
  lassign $row interface signoff_setup signoff_hold
  if {![dict exists $flat $port]} {
    say "hand-off constraints: $port not timed"
    incr looser
    continue
  }
  lassign [dict get $flat $port] flat_interface flat_setup flat_hold
  foreach signoff_value [list $signoff_setup $signoff_hold] flat_value [list $flat_setup $flat_hold] {
    if {![string is double -strict $signoff_value] || ![string is double -strict $flat_value]} {
      incr looser
      continue
    }
    set difference [expr {$flat_value - $signoff_value}]
    if {$difference > 0.5} {
      say [format "hand-off constraints read %s %.1f ps looser than sign-off" $port $difference]
      incr looser
    }
    set tightest [expr {min($tightest, $difference)}]
  }
}
say [format "hand-off constraints against sign-off: %d ports looser, at most %.1f ps tighter" $looser [expr {-$tightest}]]

incr misses $looser
if {$misses > 0} {
  say "FAIL: $misses of [dict size $flat] ports at $corner"
} else {
  say "PASS: [dict size $flat] ports at $corner"
}
close $report
exit [expr {$misses > 0}]
