# CORE SIZE
# Flops are counted at the size of their scan twins, so the utilization holds after the swap.
proc group_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set master $twin
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

set cells {}
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [inst_area $inst]}]
  } else {
    lappend cells $inst
  }
}
set cell_area [group_area $cells]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [to_um [$site getHeight]]
set site_width [to_um [$site getWidth]]
set core_height [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width  [expr {round($core_aspect * $core_height / $site_width) * $site_width}]
if {[info exists core_outline]} {
  lassign $core_outline core_width core_height
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $place_site \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Orientation MY puts a macro's pins on its east edge.
proc place_pair {left right x y channel} {
  set width [lindex [macro_size $left] 0]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

# DESCRIPTOR BANKS
# Banks 0 to 3 run west to east along the north edge and banks 4 to 7 along the south edge.
# Each pair faces its pins into its channel, where the bank's address and data registers sit.
lassign [macro_size [find_one {u_walk.g_bank?0?.u_bank.u_lo.u_macro}]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_pitch [expr {$pair_width + 2 * $macro_halo + $pair_gap}]
set bank_span  [expr {4 * $pair_width + 3 * ($pair_pitch - $pair_width)}]
set bank_x0    [snap [expr {($x0 + $x1 - $bank_span) / 2}] $site_width]
set bank_x1    [expr {$bank_x0 + $bank_span}]
set north_y    [expr {$y0 + floor(($core_height - $bank_height) / $row_height) * $row_height}]
set channel_centers {}
for {set bank 0} {$bank < 8} {incr bank} {
  set x [snap [expr {$bank_x0 + ($bank % 4) * $pair_pitch}] $site_width]
  set y [expr {$bank < 4 ? $north_y : $y0}]
  set lo [find_one "u_walk.g_bank?$bank?.u_bank.u_lo.u_macro"]
  set hi [find_one "u_walk.g_bank?$bank?.u_bank.u_hi.u_macro"]
  place_pair $lo $hi $x $y $bank_channel
  lappend channel_centers [list [expr {$x + $bank_width + $bank_channel / 2}] [expr {$y + $bank_height / 2}]]
}

# PACKET MAP
# Two pairs at the west end of the central band, beside the loss and ack pins.
set middle_y [expr {($y0 + $y1) / 2}]
lassign [macro_size [find_one {u_ctrl.*g_pmap?0?.u_sram.u_macro}]] pmap_width pmap_height
set pmap_x [snap [expr {$x0 + $west_end_margin}] $site_width]
set upper_y [snap [expr {$middle_y + $macro_halo}] $row_height]
set lower_y [snap [expr {$middle_y - $macro_halo - $pmap_height}] $row_height]
place_pair [find_one {u_ctrl.*g_pmap?0?.u_sram.u_macro}] [find_one {u_ctrl.*g_pmap?1?.u_sram.u_macro}] \
  $pmap_x $upper_y $pmap_channel
place_pair [find_one {u_ctrl.*g_pmap?2?.u_sram.u_macro}] [find_one {u_ctrl.*g_pmap?3?.u_sram.u_macro}] \
  $pmap_x $lower_y $pmap_channel

# STREAM TABLE
# Side by side at the east end. The shared channel keeps the read-modify-write loop short.
lassign [macro_size [find_one {u_frame.*g_stab?0?.u_sram.u_macro}]] stab_width stab_height
set stab_x [snap [expr {$x1 - $east_end_margin - 2 * $stab_width - $stab_channel}] $site_width]
set stab_y [snap [expr {$middle_y - $stab_height / 2}] $row_height]
place_pair [find_one {u_frame.*g_stab?0?.u_sram.u_macro}] [find_one {u_frame.*g_stab?1?.u_sram.u_macro}] \
  $stab_x $stab_y $stab_channel

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# FENCES
proc make_fence {name insts boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [um $bx0] [um $by0] [um $bx1] [um $by1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: fence %s holds %d cells" $name [llength $insts]]
}

# Through-bus stations sit at the ends of the west and east columns, so the 577 wires between
# them run down the columns and stay clear of the bank read wires in the centre. Each lane keeps
# to the column under its own pins. With one fence of two boxes, global placement put every clock
# gate in the west box, and the east lanes' gates were later pulled across the core.
source $block_dir/pin_order.tcl
set west_column [list $x0 [expr {$bank_x0 - $macro_halo}]]
set east_column [list [expr {$bank_x1 + $macro_halo}] $x1]
set column_width [expr {[lindex $west_column 1] - [lindex $west_column 0]}]
set valid_index [lsearch -exact $pin_order(north) dma_n_valid]
foreach station {north south} {
  set cells [find_insts "u_thru.*$station*"]
  set height [expr {[group_area $cells] / 2 / $column_width / $station_density}]
  set height [expr {max(4 * $row_height, ceil($height / $row_height) * $row_height)}]
  if {$station eq "north"} {
    set band [list [expr {$y1 - $height}] $y1]
  } else {
    set band [list $y0 [expr {$y0 + $height}]]
  }
  set west_cells {}
  set east_cells {}
  foreach inst $cells {
    set index $valid_index
    if {[regexp {g_lane\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> lane]} {
      set index [lsearch -exact $pin_order(north) "dma_n_be\[[expr {8 * $lane}]\]"]
    }
    if {$index < $valid_index} {
      lappend west_cells $inst
    } else {
      lappend east_cells $inst
    }
  }
  make_fence thru_${station}_west $west_cells \
    [list [list [lindex $west_column 0] [lindex $band 0] [lindex $west_column 1] [lindex $band 1]]]
  make_fence thru_${station}_east $east_cells \
    [list [list [lindex $east_column 0] [lindex $band 0] [lindex $east_column 1] [lindex $band 1]]]
}

# Crossbar stations and walkers at the centre, at equal flight to the four inner and four outer channels.
set centre_cells [concat [find_insts {u_walk.u_xbar.*}] [find_insts {u_walk.g_walker*}]]
set side [expr {sqrt([group_area $centre_cells] / $xbar_density)}]
set band_height [expr {$north_y - $y0 - $bank_height - 2 * $macro_halo}]
set centre_height [expr {min($side, $band_height)}]
set centre_width [expr {[group_area $centre_cells] / $xbar_density / $centre_height}]
set centre_x [expr {($x0 + $x1) / 2}]
make_fence xbar $centre_cells [list [list \
  [snap [expr {$centre_x - $centre_width / 2}] $site_width] [snap [expr {$middle_y - $centre_height / 2}] $row_height] \
  [snap [expr {$centre_x + $centre_width / 2}] $site_width] [snap [expr {$middle_y + $centre_height / 2}] $row_height]]]

set bank 0
foreach centre $channel_centers {
  lassign $centre cx cy
  puts [format "floorplan: bank %d channel %.1f um from the crossbar centre" $bank \
    [expr {abs($cx - $centre_x) + abs($cy - $middle_y)}]]
  incr bank
}
