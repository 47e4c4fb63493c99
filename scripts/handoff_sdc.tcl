source flow/lib/read.tcl

# ONE CORNER
set corner [string tolower $::env(HANDOFF_CORNER)]
set corner_names [list $corner]
set corner_tags  [list $corner [string toupper $corner]]
set mode_sdc $::env(HANDOFF_MODE_SDC)
set out_sdc $::env(HANDOFF_SDC)

# ROUTED BLOCK
# The parasitics are read before the constraints, as sign-off does, so that at_mean_arrival picks
# its reference register on the extracted clock tree.
read_timing_libraries
read_db $::build_dir/final.odb
set ::clock_tree_built 1
read_spef $::build_dir/final.spef
read_constraints $mode_sdc
set_propagated_clock [all_clocks]

# REFERENCE REGISTERS
set handle [open $mode_sdc]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

set references {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    set pin [lindex [at_mean_arrival $clock] end]
    if {[llength [get_pins -quiet $pin]] != 1} {
      error "at_mean_arrival $clock gave no register pin, so the clock tree was not seen"
    }
    dict set references $variable [dict create clock $clock pin [get_full_name $pin] \
      early [get_property $pin arrival_min_rise] late [get_property $pin arrival_max_rise]]
  }
}
if {[dict size $references] == 0} {
  error "$mode_sdc calls at_mean_arrival nowhere"
}

# Against a reference pin, an input launches at that pin's arrival of the same side as its path
# (late for -max, early for -min) and an output is captured at the other side's. Outputs then read
# tighter than in sign-off by the reconvergence credit, which only a register inside the block earns.
proc port_delay {command side value reference} {
  if {$command eq "set_input_delay"} {
    set arrival [dict get $reference [expr {$side eq "max" ? "late" : "early"}]]
    return [format %.1f [expr {$value + $arrival}]]
  }
  set arrival [dict get $reference [expr {$side eq "max" ? "early" : "late"}]]
  return [format %.1f [expr {$value - $arrival}]]
}

# REWRITE
set pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)((?:\s+-add_delay)?)(?:\s+-(max|min))?\s+(-?[0-9.]+)(\s.*)$}
set result {}
set rewritten 0
foreach line $lines {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    lappend result \
      "# at_mean_arrival counts each budget from the register nearest the mean clock arrival. That" \
      "# register's arrival is added in here, so the delays count from the clock port. Input delays take" \
      "# its late arrival for -max and its early one for -min, output delays the early one for -max and" \
      "# the late one for -min."
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> variable]} {
    set reference [dict get $references $variable]
    lappend result [format "# %s: %s, %.1f ps early and %.1f ps late" \
      [dict get $reference clock] [dict get $reference pin] [dict get $reference early] [dict get $reference late]]
    continue
  }
  if {[regexp {\{\*\}\$(\w+)} $line -> variable] && [dict exists $references $variable]} {
    if {![regexp $pattern $line -> indent command variable add side value rest]} {
      error "cannot rewrite: $line"
    }
    set reference [dict get $references $variable]
    set clock [dict get $reference clock]
    set sides [expr {$side eq "" ? {max min} : [list $side]}]
    foreach side $sides {
      lappend result "$indent$command -clock $clock$add -$side [port_delay $command $side $value $reference]$rest"
    }
    incr rewritten
    continue
  }
  lappend result $line
}

# NO PATH OR HELPER LEFT
set text [join $result \n]
set commands [join [lsearch -all -inline -not -regexp $result {^\s*#}] \n]
foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/ reference_pin} {
  if {[string first $word $commands] >= 0} {
    error "the hand-off constraints still hold '$word'"
  }
}
if {[regexp -line {^\s*source\s} $commands]} {
  error "the hand-off constraints still source a file"
}
foreach variable [dict keys $references] {
  if {[regexp "\\\$$variable\\M" $commands]} {
    error "the hand-off constraints still use \$$variable"
  }
}

set handle [open $out_sdc w]
puts $handle "# Written by scripts/handoff_sdc.tcl from $mode_sdc and the routed database at\
  [string toupper $corner]; do not edit."
puts $handle $text
close $handle
puts "hand-off constraints: $rewritten port delays rewritten, [dict size $references] clocks, [file tail $out_sdc]"
