# CELLS HELD DURING GLOBAL PLACEMENT
# The send skid buffer's three clock gates and the requeue port's gate take their enables from
# snd_valid and rq_ready through two levels of logic, and the send unit's pending table loads a
# packet's first beat on snd_valid. Their port budget is 400 ps, and a gate's pin runs about 180 ps
# ahead of its registers once the tree stands. Global placement weighs a gate's output net of over
# a hundred registers at next to nothing, so the enable logic alone placed the gates, 110 to 160 um
# west of their pins, and the pending table's compares pulled it to the west end, 230 um from
# snd_valid. The port paths then crossed the core. Each is held during global placement only: the
# gates between their pins and their registers, the pending table midway, and the requeue port's
# output registers by the rq_data pins. The logic between is placed around them, and they are
# released before legalization; the tree builder then moves the gates towards their registers.
proc anchor_point {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set east [to_um [$core xMax]]
  switch -glob $name {
    *u_send.g_skid* {
      # In the east column, under the north through-bus station and above the stream table.
      set region [$block findRegion thru_north_east]
      set top [to_um [[lindex [$region getBoundaries] 0] yMin]]
      return [list [expr {$east - 26.0}] [expr {$top - 12.0}]]
    }
    *u_requeue.u_port_gate* {
      # South of the stream table macros, beside the requeue data pins.
      set bottom 1e9
      foreach inst [find_insts {u_frame.*g_stab*u_macro}] {
        set bottom [expr {min($bottom, [to_um [[$inst getBBox] yMin]])}]
      }
      return [list [expr {$east - 26.0}] [expr {$bottom - $::macro_halo - 12.0}]]
    }
  }
  error "anchor_point: no point for $name"
}

# A free, legal place for inst in the row at y, at x or the nearest free site east of it.
proc anchor_at {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set dx [um $x]
  set dy [um $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$dy < [$box yMin] || $dy >= [$box yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set ox [lindex [$row getOrigin] 0]
    set px [expr {$ox + (($dx - $ox) / $site) * $site}]
    while {$px + $width <= [$box xMax]} {
      set clash 0
      foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} {
          continue
        }
        set ob [$other getBBox]
        if {[$ob yMin] < [$box yMax] && [$ob yMax] > [$box yMin] &&
            [$ob xMin] < $px + $width && [$ob xMax] > $px} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        $inst setOrient [$row getOrient]
        $inst setLocation $px [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
      incr px $site
    }
  }
  error "anchor_at: no free site for [$inst getName] near $x $y"
}

proc anchor_port_gates {} {
  set anchored {}
  set block [ord::get_db_block]
  foreach pattern {u_ctrl.u_send.g_skid*u_icg u_frame.u_requeue.u_port_gate.u_icg} {
    foreach inst [find_insts $pattern] {
      lassign [anchor_point [$inst getName]] x y
      set x [expr {$x + 1.2 * [llength $anchored]}]
      anchor_at $inst $x $y
      lassign [inst_center $inst] cx cy
      puts [format "place: %s held at %.1f %.1f" [$inst getName] [to_um $cx] [to_um $cy]]
      lappend anchored $inst
    }
  }
  return $anchored
}

proc release_held_cells {anchored} {
  foreach inst $anchored {
    $inst setPlacementStatus PLACED
  }
}

# A block of cells placed row by row from a point, 14 um wide, around the fixed cells (taps and
# macros) of each row.
proc row_spans {} {
  set block [ord::get_db_block]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

proc anchor_block {insts x y} {
  set block [ord::get_db_block]
  set spans [row_spans]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  set start [lsearch -index 0 -integer -bisect $rows [um $y]]
  set pitch [um 14.0]
  set index $start
  set queue $insts
  while {[llength $queue] > 0 && $index < [llength $rows]} {
    lassign [lindex $rows $index] ry row
    set site [[$row getSite] getWidth]
    set ox [lindex [$row getOrigin] 0]
    set px [expr {$ox + (([um $x] - $ox) / $site) * $site}]
    set end [expr {$px + $pitch}]
    set busy {}
    if {[dict exists $spans $ry]} {
      set busy [dict get $spans $ry]
    }
    while {[llength $queue] > 0} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      if {$px + $width > $end} {
        break
      }
      set clash 0
      foreach span $busy {
        lassign $span bx0 bx1
        if {$bx0 < $px + $width && $bx1 > $px} {
          set clash 1
          set px [expr {$ox + (($bx1 - $ox + $site - 1) / $site) * $site}]
          break
        }
      }
      if {$clash} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $px $ry
      $inst setPlacementStatus FIRM
      set queue [lrange $queue 1 end]
      incr px $width
    }
    incr index
  }
  if {[llength $queue] > 0} {
    error "anchor_block: [llength $queue] cells left without a place"
  }
}

# The pending table is held at the east edge of the crossbar fence, midway between the fence and
# the north bank row.
proc anchor_pending_table {} {
  set insts [find_insts {u_ctrl.u_send.pend_*}]
  set block [ord::get_db_block]
  set fence [lindex [[$block findRegion xbar] getBoundaries] 0]
  set bank_floor 1e9
  foreach inst [find_insts {u_walk.g_bank*u_macro}] {
    set floor [to_um [[$inst getBBox] yMin]]
    if {$floor > [to_um [$fence yMax]]} {
      set bank_floor [expr {min($bank_floor, $floor)}]
    }
  }
  set x [to_um [$fence xMax]]
  set y [expr {([to_um [$fence yMax]] + $bank_floor) / 2}]
  anchor_block $insts $x $y
  puts [format "place: %d pending table registers held at %.1f %.1f" [llength $insts] $x $y]
  return $insts
}

# The requeue port's output registers (rq_data and the slot, generation and last flags behind the
# port gate) are held by the rq_data pins, north of the south-east through-bus station. Their gate's
# registers then lie close together, so the gate's subtree is short, and its enable from rq_ready
# stays short too.
proc anchor_requeue_port {} {
  set insts [concat [find_insts {u_frame.u_requeue.rq_data*}] [find_insts {u_frame.u_requeue.port_slot*}] \
    [find_insts {u_frame.u_requeue.port_gen*}] [find_insts {u_frame.u_requeue.port_last*}]]
  set block [ord::get_db_block]
  set region [$block findRegion thru_south_east]
  set top [to_um [[lindex [$region getBoundaries] 0] yMax]]
  set east [to_um [[$block getCoreArea] xMax]]
  set x [expr {$east - 30.0}]
  set y [expr {$top + 3.0}]
  anchor_block $insts $x $y
  puts [format "place: %d requeue port registers held at %.1f %.1f" [llength $insts] $x $y]
  return $insts
}
