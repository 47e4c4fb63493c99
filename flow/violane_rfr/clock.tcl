# CLOCK PLAN
# The macros come off the clock before the tree is built and go back on a leaf net of the register
# tree afterwards, so they are clocked with the registers around them. On a macro tree of their
# own they would run ahead of those registers and need many hold buffers.
set macro_clocks {}
foreach inst [find_insts *u_macro] {
  set iterm [$inst findITerm clk]
  lappend macro_clocks $inst
  $iterm disconnect
}

set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

# Each macro joins the ungated leaf net whose buffer stands nearest its clock pin. Leaves behind a
# clock gate are passed over, so a macro never loses clock edges.
set leaves [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [clock_root $inst 0] ne "clk"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$net getName] [list $net {*}[inst_center [$iterm getInst]]]
    }
  }
}

foreach macro $macro_clocks {
  set pin [[$macro findITerm clk] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach entry [dict values $leaves] {
    lassign $entry net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$macro findITerm clk] connect $best
  puts [format "clock: %s joins %s, %.1f um from its buffer" [$macro getName] [$best getName] [to_um $best_distance]]
}
