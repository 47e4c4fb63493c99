source $block_dir/pdn.tcl
pdngen

# FEED POINTS
# One point per rail where each M9 strap crosses a row of the feed grid, written for the IR analysis.
set block [ord::get_db_block]
set core [$block getCoreArea]
set points [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] < [$box getDX]} {
        continue
      }
      set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      for {set y [expr {[to_um [$core yMin]] + $feed_pitch / 2}]} {$y <= [to_um [$core yMax]]} {set y [expr {$y + $feed_pitch}]} {
        dict lappend points $name [list $x $y]
      }
    }
  }
}
set feed [open $build_dir/power_sources.toml w]
puts $feed {[power]}
foreach name {VDD VSS} {
  set sources {}
  foreach point [lsort -real -index 0 [lsort -real -index 1 [lsort -unique [dict get $points $name]]]] {
    lappend sources [format {["M9", %.3f, %.3f]} {*}$point]
  }
  puts $feed "sources.$name = \[[join $sources {, }]\]"
  puts "pdn: [llength $sources] feed points on $name"
}
close $feed
