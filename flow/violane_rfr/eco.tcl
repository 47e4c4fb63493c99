source [file dirname [info script]]/../lib/read.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/eco.tcl

# The routed database is repaired once more on its own extraction, with the layout constraints.
read_stage route
read_extracted eco_before
set before [cell_snapshot]
global_route -start_incremental

# MACRO CLOCK BUFFERS
# The clock plan puts each macro's buffer beside the leaf buffer nearest its clock pin, so the two
# macros of a pair, which face one channel, can get theirs at the same place. Two BUFx8 there with
# the leaf's own buffer at one row end drew enough current at 1 GHz to reach the 2% drop limit on
# VDD in a packet-map channel. A buffer that stands within 2 um of an earlier one is moved 8 rows
# towards its own macro's clock pin, which changes its wire by about 2 um.
set block [ord::get_db_block]
set row_step [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set names {}
foreach inst [find_insts macro_clock_buffer_*] {
  lappend names [$inst getName]
}
set kept {}
foreach name [lsort -dictionary $names] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set crowded 0
  foreach place $kept {
    lassign $place kx ky
    if {abs($x - $kx) + abs($y - $ky) <= [um 2.0]} {
      set crowded 1
    }
  }
  if {$crowded} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        set pin [$iterm getBBox]
      }
    }
    set toward [expr {([$pin yMin] + [$pin yMax]) / 2 >= $y ? 1 : -1}]
    set y [expr {$y + $toward * $row_step}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco: %s moved %.2f um towards its macro pin" $name [to_um $row_step]]
  }
  lappend kept [list $x $y]
}

# SLEW, CAPACITANCE, SETUP AND HOLD
# Setup is mended here too, on the extracted wires, where the last misses read a few ps worse than
# on the global routes that the route stage repaired on.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# REROUTE
detailed_placement
reroute_touched $before $build_dir/reports/eco.drc.rpt

save_stage eco
read_extracted eco
report_timing_summary eco
report_check_types -max_slew -max_capacitance -violators >> $build_dir/reports/eco.txt
# Each mode's hold is reported from its own constraints. Shift goes first, because constraints
# read later add to those before, and the functional reset exception would hide shift-mode hold on
# the reset inputs. Setup is left to the sign-off run, which reads each mode alone.
foreach {mode sdc} [list shift $::env(SHIFT_SDC_FILE) func $::env(SDC_FILE)] {
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  puts "eco: $mode mode"
  report_worst_slack -min
}
