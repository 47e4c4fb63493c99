source [file dirname [info script]]/read.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/reports.tcl

read_stage floorplan

proc is_register {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Registers wired to a macro pin, straight or through one inverter or buffer, each with the pins it touches.
proc macro_registers {} {
  set found [dict create]
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
        continue
      }
      set nets [list $net]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $macro && [is_buffer $inst]} {
          set pin [expr {[$other getIoType] eq "INPUT" ? "Y" : "A"}]
          set far [[$inst findITerm $pin] getNet]
          if {$far ne "NULL" && [llength [$far getITerms]] <= 4} {
            lappend nets $far
          }
        }
      }
      foreach hop $nets {
        foreach other [$hop getITerms] {
          set inst [$other getInst]
          if {$inst ne $macro && [is_register $inst]} {
            dict lappend found $inst $iterm
          }
        }
      }
    }
  }
  return $found
}

proc place_macro_registers {} {
  set halo [um $::macro_halo]
  set moved 0
  dict for {inst iterms} [macro_registers] {
    set sx 0
    set sy 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set macro [[$iterm getInst] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$px - [$macro xMin] < [$macro xMax] - $px} {
        set px [expr {[$macro xMin] - $halo - [[$inst getMaster] getWidth]}]
      } else {
        set px [expr {[$macro xMax] + $halo}]
      }
      incr sx $px
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
    incr moved
  }
  puts "place: $moved registers moved beside macro pins"
}

# GLOBAL PLACEMENT
# The block may hold some cells at points of its own while the rest are placed around them.
source $block_dir/place.tcl
set anchored [concat [anchor_port_gates] [anchor_pending_table] [anchor_requeue_port]]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
release_held_cells $anchored

# MACRO REGISTERS
# Address, write data and read data registers go beside the macro pins they serve, in the channel
# the pins face. The hop budget counts on them there, and wire length alone pulls the read data
# registers towards the crossbar.
place_macro_registers

# SCAN CHAINS
# Stitched by location once every flop has its legal place.
detailed_placement
scan_stitch

# REPAIR
# PORT BUFFERS
# The mode pins are constant in the functional constraints and get no buffer from buffer_ports, so
# test_mode gets one here. Every port buffer then stands at its pin, so a timing model of the block
# shows the buffer's input as the pin load and the wire beyond it is timed inside the block.
estimate_parasitics -placement
buffer_ports
insert_buffer -net $test_mode_port -buffer_cell $port_buffer -buffer_name ${test_mode_port}_input \
  -net_name ${test_mode_port}_buffered
set core [[ord::get_db_block] getCoreArea]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![is_buffer $inst]} {
    continue
  }
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
}
hold_port_buffers
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

# GATES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_constrained place

save_stage place
estimate_parasitics -placement
report_timing_summary place
report_congestion place
