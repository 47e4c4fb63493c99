source $block_dir/pdn.tcl
pdngen

# FEED POINTS
# Each rail's bumps sit on a grid of feed_pitch, the two rails alternating along the rows and from
# row to row, and the lattice is centred on the core. With the rails in columns of their own, the
# west edge lay 41 um from the nearest VSS bump and the east edge 47 um from the nearest VDD bump. A bump is a pad of bump_pad, so it feeds the grid at points along
# every M9 strap of its rail under the pad. A single point in the pad's centre would make the thin
# M9 carry the whole bump current through one via array.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
set columns [expr {2 * int($core_width / $feed_pitch)}]
set rows [expr {int($core_height / $feed_pitch)}]
set column_step [expr {$feed_pitch / 2}]
set first_x [expr {$core_x0 + ($core_width - ($columns - 1) * $column_step) / 2}]
set first_y [expr {$core_y0 + ($core_height - ($rows - 1) * $feed_pitch) / 2}]

set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] < [$box getDX]} {
        continue
      }
      dict lappend straps $name [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [to_um [$box yMin]] [to_um [$box yMax]] [to_um [$box getDX]]]
    }
  }
}

set points [dict create VDD {} VSS {}]
set half [expr {$bump_pad / 2}]
for {set row 0} {$row < $rows} {incr row} {
  set bump_y [expr {$first_y + $row * $feed_pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set bump_x [expr {$first_x + $column * $column_step}]
    set name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap [dict get $straps $name] {
      lassign $strap x strap_y0 strap_y1 width
      if {abs($x - $bump_x) > $half} {
        continue
      }
      for {set y [expr {$bump_y - $half + $width / 2}]} {$y <= $bump_y + $half - $width / 2 + 1e-6} {set y [expr {$y + $width}]} {
        if {$y >= $strap_y0 && $y <= $strap_y1} {
          dict lappend points $name [list $x $y]
        }
      }
      incr fed
    }
    if {$fed == 0} {
      error [format "pdn: no %s strap under the bump at (%.2f, %.2f)" $name $bump_x $bump_y]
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
  puts "pdn: [expr {$rows * $columns / 2}] bumps and [llength $sources] feed points on $name"
}
close $feed
