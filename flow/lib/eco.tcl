# Routed-database edits: the cells before an edit are recorded, and afterwards every net on a new,
# resized or moved cell loses its wires and is routed again. Other wires stay as they are.
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc touched_nets {before} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc reroute_touched {before drc_report} {
  set nets [touched_nets $before]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7
}
