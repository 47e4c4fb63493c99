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

# Each macro gets a buffer of its own, placed beside the ungated leaf buffer that stands nearest its
# clock pin and driven from the same net. The macro then sees about the latency of that leaf's
# registers, and the leaf net keeps its slew. Hung on the leaf net itself, a bank macro added up to
# 37 um of wire there, and the leaf's registers missed the clock slew limit. With the buffer by the
# macro pin instead, the net above the leaf carried that wire and the macro came 10 ps after every
# register. Leaves behind a clock gate are passed over, so a macro never loses clock edges.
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
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      dict set leaves [$net getName] [list [$iterm getInst] {*}[inst_center [$iterm getInst]]]
    }
  }
}

set block [ord::get_db_block]
set index 0
foreach macro $macro_clocks {
  set pin [[$macro findITerm clk] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach entry [dict values $leaves] {
    lassign $entry leaf x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  lassign [$best getLocation] bx by
  set buffer [buffer_at $macro_clock_buffer "macro_clock_buffer_$index" $bx $by]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  puts [format "clock: %s gets %s beside %s, %.1f um from its pin" \
    [$macro getName] [$buffer getName] [$best getName] [to_um $best_distance]]
  incr index
}
