source [file dirname [info script]]/read.tcl

read_db $::build_dir/final.odb
set block [ord::get_db_block]

# SUPPLY PINS
# Only the M9 straps are pins in the database. The M8 straps of each net are added to its pin in
# this session, so the top can land its grid on either layer.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "$name has [llength $bterms] pins, expected one"
  }
  set bpin [odb::dbBPin_create [lindex $bterms 0]]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  if {$straps == 0} {
    error "$name has no M8 straps"
  }
  $bpin setPlacementStatus FIRM
  puts "LEF: $name takes $straps M8 straps"
}

# ABSTRACT
set abstract $::env(HANDOFF_LEF).full
write_abstract_lef -bloat_occupied_layers $abstract

# OBSTRUCTIONS
# The abstract blocks every layer in use, supply layers and implants included. Only M1 to M7 are
# kept blocked over the whole die, so that M8 and M9 hold nothing but the supply pins.
set die [$block getDieArea]
set obstruction [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstruction "    LAYER $layer ;"
  lappend obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;" [to_um [$die xMin]] [to_um [$die yMin]] \
    [to_um [$die xMax]] [to_um [$die yMax]]]
}
lappend obstruction "  END"

set handle [open $abstract]
set lines [split [read $handle] \n]
close $handle
set start [lsearch -exact $lines "  OBS"]
if {$start < 0} {
  error "the abstract has no obstructions"
}
set end [lsearch -exact -start $start $lines "  END"]
set handle [open $::env(HANDOFF_LEF) w]
puts -nonewline $handle [join [concat [lrange $lines 0 [expr {$start - 1}]] $obstruction [lrange $lines [expr {$end + 1}] end]] \n]
close $handle
file delete $abstract
