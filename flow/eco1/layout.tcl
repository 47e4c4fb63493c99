source [file dirname [info script]]/../lib/read.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/eco.tcl
source $::env(ECO1_PATCH)

# ECO settings: the target density of the new cells' spreading, and which wires are routed again
# (changed: the nets of new and rewired cells; all: every wire, from the global routes).
set eco_density 0.7
set route_scope [expr {[info exists ::env(ECO1_ROUTE)] ? $::env(ECO1_ROUTE) : "changed"}]
if {$route_scope ni {changed all}} {
  error "eco: ECO1_ROUTE must be changed or all, not $route_scope"
}

# START
# The routed database of the released layout, with its constraints and port buffers held as in the flow.
read_timing_libraries
read_db $::env(ECO1_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::signal_layers -clock $::clock_layers
hold_port_buffers
set block [ord::get_db_block]

remove_fillers
set before [cell_snapshot]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental

# NAMES
# Names in the database carry the escapes of the netlist they came from, so lookups strip them.
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [string map {\\ {}} [$net getName]] $net
}

proc lookup_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    error "eco: no instance $name"
  }
  return [dict get $::inst_by_name $name]
}

proc lookup_net {name} {
  if {![dict exists $::net_by_name $name]} {
    error "eco: no net $name"
  }
  return [dict get $::net_by_name $name]
}

# New registers are named as the flow names the others, with the same escapes.
set escaped 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string first {[} [string map {\\ {}} [$inst getName]]] >= 0} {
    set escaped [expr {[string first "\\\[" [$inst getName]] >= 0}]
    break
  }
}
proc db_name {name} {
  if {$::escaped} {
    return [string map {[ \\[ ] \\]} $name]
  }
  return $name
}

# Nets whose pins change are routed again, beside those of new and moved cells.
set changed_nets [dict create]
proc note_net {net} {
  if {$net ne "NULL"} {
    dict set ::changed_nets [$net getName] 1
  }
}

# Logic that reads the scan enable taps a held net of its tree, and an output's new driver reaches
# a held port buffer. Held nets and cells take no edit, so each is released for the edit alone.
proc join_net {iterm net} {
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

proc attach {iterm net} {
  set old [$iterm getNet]
  note_net $old
  if {$old ne "NULL"} {
    set inst [$iterm getInst]
    set held [list [$old isDoNotTouch] [$inst isDoNotTouch]]
    $old setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
  }
  join_net $iterm $net
  note_net $net
}

proc destroy_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $held
    }
  }
  odb::dbInst_destroy $inst
}

# NETS AND CELLS
foreach name $eco_nets {
  set net [odb::dbNet_create $block $name]
  dict set net_by_name $name $net
}

set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    join_net [$inst findITerm $pin] [lookup_net $net]
  }
  lappend new_insts $inst
}

# Every new register is a scan twin, as the flow builds them, so it joins a chain below.
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master_name clock qn d
  set twin [scan_twin [[ord::get_db] findMaster $master_name]]
  if {$twin eq ""} {
    error "eco: no scan twin for $master_name"
  }
  set inst [odb::dbInst_create $block $twin [db_name $name]]
  [$inst findITerm D] connect [lookup_net $d]
  [$inst findITerm QN] connect [lookup_net $qn]
  dict set inst_by_name $name $inst
  lappend new_insts $inst
  lappend new_flops [list $inst $clock]
}
puts "eco: [llength $eco_cells] gates and [llength $eco_flops] registers created"

# ENDPOINTS
foreach item $eco_reconnect {
  lassign $item name pin net
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      error "eco: output $pin has no buffer"
    }
    attach [$buffer findITerm A] [lookup_net $net]
  } else {
    attach [[lookup_inst $name] findITerm $pin] [lookup_net $net]
  }
}
puts "eco: [llength $eco_reconnect] endpoints reconnected"

# REMOVED REGISTERS
# What still reads a removed register is its scan successor, which takes the register's own scan input.
foreach name $eco_removed {
  set inst [lookup_inst $name]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        attach $iterm $scan_in
      }
    }
  }
  foreach iterm [$inst getITerms] {
    note_net [$iterm getNet]
  }
  destroy_inst $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
puts "eco: [llength $eco_removed] registers removed"

# DEAD LOGIC
# Gates whose outputs no longer reach a load go, back to the first gate that still drives one.
# Port buffers, held cells, registers, clock gates and macros stay.
proc sweep {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[catch {$net getName}] || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers || $driver eq ""} {
      continue
    }
    set master [$driver getMaster]
    if {[$driver isDoNotTouch] || [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
        foreach load [$other getITerms] {
          if {[$load isInputSignal]} {
            set busy 1
          }
        }
        if {[llength [$other getBTerms]]} {
          set busy 1
        }
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$iterm isInputSignal]} {
        lappend inputs $other
        note_net $other
      }
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    destroy_inst $driver
    foreach output $outputs {
      dict unset ::changed_nets [$output getName]
      odb::dbNet_destroy $output
    }
    incr removed
    lappend nets {*}$inputs
  }
  return $removed
}

set candidates {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend candidates $net
  }
}
puts "eco: [sweep $candidates] dead gates removed"

# FIRST PLACES
# Each new cell starts at the mean of the cells it connects to, over a few passes, so chains of new
# cells settle between their fixed ends. Clock and very wide nets are left out.
proc neighbour_mean {inst placed {widest 40}} {
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $placed $cell]} {
        lassign [inst_center $cell] x y
        incr sx $x
        incr sy $y
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed $inst 1
}
foreach inst $new_insts {
  dict unset placed $inst
}
set core [$block getCoreArea]
for {set pass 0} {$pass < 6} {incr pass} {
  set widest [expr {$pass < 4 ? 40 : 1000000}]
  foreach inst $new_insts {
    set place [neighbour_mean $inst $placed $widest]
    if {$place eq ""} {
      continue
    }
    lassign $place x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_insts {
  if {![dict exists $placed $inst]} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# CLOCKS AND SCAN OF NEW REGISTERS
# A new register takes the clock leaf of the nearest register on the same clock or clock gate, and
# enters the scan chain just ahead of it, on its scan enable. Each such register takes one newcomer.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return "gate:[string map {\\ {}} [$driver getName]]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set by_source [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    dict lappend by_source [clock_source $inst] $inst
  }
}
set taken [dict create]
foreach flop $new_flops {
  lassign $flop inst clock
  if {![dict exists $by_source $clock]} {
    error "eco: no register on clock $clock"
  }
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  foreach other [dict get $by_source $clock] {
    if {[dict exists $taken $other]} {
      continue
    }
    lassign [inst_center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  dict set taken $best 1
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  note_net [[$best findITerm CLK] getNet]
  set enable [[$best findITerm SE] getNet]
  $enable setDoNotTouch 0
  [$inst findITerm SE] connect $enable
  note_net $enable
  set scan_in [[$best findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_in
  note_net $scan_in
  attach [$best findITerm SI] [[$inst findITerm QN] getNet]
}
foreach net [$block getNets] {
  if {[string match scan_en* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: [llength $new_flops] registers clocked and stitched"

# LEGALIZE
# Cells of the released layout are locked, so only new cells move.
proc lock_start {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[dict get $::before [$inst getName]] eq $now} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc unrouted_touched {} {
  set nets [touched_nets $::before]
  foreach name [dict keys $::changed_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $nets
}

# New cells are spread by incremental global placement among the locked cells of the released
# layout, from their first places, and then legalized with those cells still locked.
set locked [lock_start]
global_placement -incremental -density $eco_density
detailed_placement
unlock $locked
check_placement -verbose
unrouted_touched
# Overflow is let through here, so a crowded patch still reaches the router and leaves its maps.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/eco1.placed.congestion.rpt

# REPAIR
# Timing is estimated from the global routes, as in the flow's routing stage. Estimates from
# placement read the released logic some 600 ps worse than its extraction, and repair then resized
# most of the block.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/eco1.placed.paths.txt
report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/reports/eco1.placed.paths.txt
global_route -start_incremental
# Cells of the released layout are held during repair: it sizes and buffers only the new logic and
# buffers nets, so that no released cell is resized or moved.
set held_start {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_start $inst
  }
}
set locked [lock_start]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
foreach inst $held_start {
  $inst setDoNotTouch 0
}
unlock $locked
set locked [lock_start]
detailed_placement
unlock $locked
check_placement -verbose

# REROUTE
# With route_scope all, every signal and clock wire is taken off and the router works from the
# global routes; else only the nets of new, resized or rewired cells are routed again.
set nets [unrouted_touched]
if {$route_scope eq "all"} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets $net
    }
  }
}
set handle [open $build_dir/reports/rerouted_nets.txt w]
foreach net $nets {
  puts $handle [$net getName]
}
close $handle
puts "eco: [llength $nets] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/eco1.congestion.rpt
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/eco1.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# REPAIR ON EXTRACTION
# As in the flow's own ECO stage, slew, capacitance and hold are repaired again on the routed wires.
# Released cells stay held and locked, and only the nets of new or moved cells are routed again. A
# second round mends what the first one's buffers left on their own new wires.
for {set round 1} {$round <= 2} {incr round} {
  read_extracted eco1_route
  set routed [cell_snapshot]
  global_route -start_incremental
  set held_start {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_start $inst
    }
  }
  set locked [lock_start]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -hold -hold_margin $hold_margin
  foreach inst $held_start {
    $inst setDoNotTouch 0
  }
  unlock $locked
  set locked [lock_start]
  detailed_placement
  unlock $locked
  check_placement -verbose
  set renets [touched_nets $routed]
  foreach net $renets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $renets] nets routed again after repair round $round on extraction"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/reports/eco1.repair$round.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  foreach net $renets {
    lappend nets $net
  }
}
set nets [lsort -unique $nets]
file delete $build_dir/eco1_route.spef

# FINISH
filler_placement $filler_cells
global_connect
check_placement -verbose
save_stage final
read_extracted final
report_timing_summary final
write_chains $build_dir/scan_chains.txt

# PATCH SIZE
set added 0
set resized 0
set moved 0
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  dict set seen $name 1
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $seen $name]} {
    incr removed
  }
}
set handle [open $build_dir/reports/patch.txt w]
puts $handle "cells added    $added"
puts $handle "cells removed  $removed"
puts $handle "cells resized  $resized"
puts $handle "cells moved    $moved"
puts $handle "nets rerouted  [llength $nets]"
close $handle
puts "eco: added $added, removed $removed, resized $resized, moved $moved, nets rerouted [llength $nets]"
