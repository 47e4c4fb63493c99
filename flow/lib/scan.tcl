proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(\w+)$} $name -> kind vt]} {
    return ""
  }
  set index [lsearch -exact $::scan_twins $kind]
  if {$index < 0 || $index % 2} {
    return ""
  }
  set twin [[ord::get_db] findMaster [lindex $::scan_twins [expr {$index + 1}]]_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# SWAP
# The scan twin has two more pins, so each flop is rebuilt under its own name with D, CLK and QN
# on their nets and its fence kept. SI and SE stay open until the chains are stitched.
proc scan_swap {} {
  set block [ord::get_db_block]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set name [$master getName]
    if {[string match ICG* $name] || [string match SDF* $name]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      lappend plain "[$inst getName] ($name)"
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  if {[llength $plain]} {
    error "scan: [llength $plain] flops have no scan twin: [lrange $plain 0 9]"
  }
}

# GATE TEST PINS
# Synthesis ties the test pin of each gate that it infers to a tie-low cell. Shift must clock
# every flop, so those pins are moved to the scan enable, where the gates of the RTL already are.
proc join_gate_test_pins {} {
  set block [ord::get_db_block]
  set enable [net_of_bterm $::scan_en_port]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} {
      continue
    }
    set tied 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      error "scan: test pin of [$inst getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], neither scan_en nor a tie-low cell"
    }
    $pin disconnect
    $pin connect $enable
    incr joined
  }
  puts "scan: $joined gate test pins joined to $::scan_en_port"
}

# CLOCK OF A FLOP
# Walks back from the clock pin through buffers, inverters and clock gates to a port.
# With gates 0 a flop behind a clock gate has no root.
proc clock_root {inst {gates 1}} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {!$gates && [string match ICG* [[$cell getMaster] getName]]} {
      return ""
    }
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A buffer or inverter: input A, output Y and the two supplies.
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master getMTermCount] == 4 && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of_bterm {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Orders the flops of one band as a loop: east along its lower half and back west along its upper
# half, column by column, so both ends of the chain lie at the west edge by the scan pins.
proc loop_order {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst {*}[inst_center $inst]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set column [um 2.16]
  set ordered {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {1 -1} {
    set columns [dict create]
    foreach item $part {
      dict lappend columns [expr {[lindex $item 1] / $column}] $item
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set upward 1
    foreach key $keys {
      set items [lsort -integer -index 2 [dict get $columns $key]]
      if {!$upward} {
        set items [lreverse $items]
      }
      foreach item $items {
        lappend ordered [lindex $item 0]
      }
      set upward [expr {!$upward}]
    }
  }
  return $ordered
}

proc split_by_y {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst [lindex [inst_center $inst] 1]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set total [llength $keyed]
  set bands {}
  for {set i 0} {$i < $count} {incr i} {
    set band {}
    foreach item [lrange $keyed [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]] {
      lappend band [lindex $item 0]
    }
    lappend bands $band
  }
  return $bands
}

proc never_last {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::scan_never_last {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A chain must not end on the first stage of a synchronizer, so such a flop trades places with
# the nearest earlier one that may end it.
proc move_off_end {chain} {
  set last [lindex $chain end]
  if {![never_last $last]} {
    return $chain
  }
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
    set other [lindex $chain $i]
    if {![never_last $other]} {
      set chain [lreplace $chain $i $i $last]
      return [lreplace $chain end end $other]
    }
  }
  error "scan: no flop can end the chain of [$last getName]"
}

proc buffer_at {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The netlist ties each scan output low. The tie cell goes once nothing else reads its net.
proc connect_scan_out {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set readers 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {$readers == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Loads of the scan enable behind any buffers and inverters, each with its polarity. The buffers and
# inverters on the way are removed, and the loads are left unconnected.
proc enable_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [expr {[is_buffer $inst] ? [[$inst findITerm Y] getNet] : "NULL"}]
    if {$out eq "NULL" || [llength [$out getBTerms]]} {
      $iterm disconnect
      lappend sinks [list $iterm $inverted]
      continue
    }
    set flip [string match INV* [[$inst getMaster] getName]]
    lappend sinks {*}[enable_sinks $out [expr {$inverted ^ $flip}]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  return $sinks
}

# Splits buffer inputs, each a list of pin, x and y, until every group is small and compact.
proc split_group {items span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $::scan_en_fanout && $dx + $dy <= $span} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_group [lrange $items 0 [expr {$half - 1}]] $span] [split_group [lrange $items $half end] $span]]
}

# Buffers the leaf inputs level by level, one branch buffer at the centre of each group, up to a
# single buffer that the root drives. The span allowed doubles at each level, or branches that
# stand farther apart than it would never merge.
proc enable_tree {root_net items} {
  set block [ord::get_db_block]
  set level 0
  set span [um $::scan_en_span]
  while {1} {
    set groups [split_group $items $span]
    set next {}
    set index 0
    foreach members $groups {
      set gx 0
      set gy 0
      foreach item $members {
        incr gx [lindex $item 1]
        incr gy [lindex $item 2]
      }
      set gx [expr {$gx / [llength $members]}]
      set gy [expr {$gy / [llength $members]}]
      set branch [buffer_at $::scan_en_trunk "scan_en_branch${level}_$index" $gx $gy]
      set net [odb::dbNet_create $block "scan_en_level${level}_$index"]
      [$branch findITerm Y] connect $net
      foreach item $members {
        [lindex $item 0] connect $net
      }
      lappend next [list [$branch findITerm A] $gx $gy]
      incr index
    }
    set items $next
    set span [expr {2 * $span}]
    incr level
    if {[llength $items] == 1} {
      [lindex $items 0 0] connect $root_net
      return $level
    }
  }
}

# STITCH
proc scan_stitch {} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend by_clock [clock_root $inst] $inst
  }
  foreach clock [dict keys $by_clock] {
    puts "scan: [llength [dict get $by_clock $clock]] flops on clock '$clock'"
  }
  if {[lsort [dict keys $by_clock]] ne {clk pclk}} {
    error "scan: flops on clocks other than clk and pclk: [dict keys $by_clock]"
  }

  set chains [split_by_y [dict get $by_clock clk] $::scan_clk_chains]
  lappend chains {*}[split_by_y [dict get $by_clock pclk] $::scan_pclk_chains]

  # scan enable root: the port's buffers and inverters give way to one buffer by the pin
  set port_net [net_of_bterm $::scan_en_port]
  set port_loads [enable_sinks $port_net 0]
  set pin [[$block findBTerm $::scan_en_port] getBBox]
  set core [$block getCoreArea]
  set root [buffer_at $::scan_en_root scan_en_root [expr {max([$pin xMin], [$core xMin])}] \
    [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set enable [odb::dbNet_create $block scan_en_tree]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $enable

  set leaves {}
  set index 0
  foreach strip $chains {
    set chain [move_off_end [loop_order $strip]]
    set previous [net_of_bterm "scan_in\[$index\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    connect_scan_out "scan_out\[$index\]" $previous

    # scan enable: one leaf buffer per group of neighbours
    set group 0
    for {set first 0} {$first < [llength $chain]} {incr first $::scan_en_group} {
      set members [lrange $chain $first [expr {$first + $::scan_en_group - 1}]]
      set gx 0
      set gy 0
      foreach inst $members {
        lassign [inst_center $inst] x y
        incr gx $x
        incr gy $y
      }
      set gx [expr {$gx / [llength $members]}]
      set gy [expr {$gy / [llength $members]}]
      set leaf_net [odb::dbNet_create $block "scan_en_chain${index}_$group"]
      set leaf [buffer_at $::scan_en_leaf "scan_en_leaf${index}_$group" $gx $gy]
      [$leaf findITerm Y] connect $leaf_net
      foreach inst $members {
        [$inst findITerm SE] connect $leaf_net
      }
      lappend leaves [list [$leaf findITerm A] $gx $gy]
      incr group
    }
    puts "scan: chain $index holds [llength $chain] flops, [$previous getName] drives scan_out\[$index\]"
    incr index
  }

  # Clock gate test pins and macro enables get a buffer per tile, or an inverter where they read
  # the enable inverted, since they spread over the whole core.
  set tile [um $::scan_en_tile]
  set tiles [dict create]
  foreach load $port_loads {
    lassign $load iterm inverted
    lassign [inst_center [$iterm getInst]] x y
    dict lappend tiles [list $inverted [expr {$x / $tile}] [expr {$y / $tile}]] $iterm
  }
  set group 0
  dict for {key iterms} $tiles {
    set master [expr {[lindex $key 0] ? $::scan_en_invert : $::scan_en_trunk}]
    for {set first 0} {$first < [llength $iterms]} {incr first $::scan_en_group} {
      set members [lrange $iterms $first [expr {$first + $::scan_en_group - 1}]]
      set gx 0
      set gy 0
      foreach iterm $members {
        lassign [inst_center [$iterm getInst]] x y
        incr gx $x
        incr gy $y
      }
      set gx [expr {$gx / [llength $members]}]
      set gy [expr {$gy / [llength $members]}]
      set buffer [buffer_at $master "scan_en_leaf_tile$group" $gx $gy]
      set net [odb::dbNet_create $block "scan_en_tile$group"]
      [$buffer findITerm Y] connect $net
      lappend leaves [list [$buffer findITerm A] $gx $gy]
      foreach iterm $members {
        $iterm connect $net
      }
      incr group
    }
  }
  puts "scan: [llength $port_loads] other scan enable loads behind $group tile buffers"
  set levels [enable_tree $enable $leaves]
  puts "scan: [llength $leaves] scan enable leaf buffers under $levels levels of branches"

  # Timing repair takes the enable for a constant in both modes. It rebuilt these nets as inverter
  # chains and left their slew far over the limit, so they are kept as built.
  foreach net [$block getNets] {
    if {[string match scan_en* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# REORDER
# Once the tree stands, the flops of each chain are regrouped by their clock leaf, so most links
# join flops on one leaf net and see no clock skew. Links across leaves are what miss hold.
# The first and last flop of a chain keep their places, and so do the scan ports.
proc next_in_chain {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

proc chain_flops {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  while {1} {
    set found [next_in_chain $net]
    if {[llength $found] != 1} {
      break
    }
    lappend chain [lindex $found 0]
    set net [[[lindex $found 0] findITerm QN] getNet]
  }
  return $chain
}

proc remove_dead_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers || $driver eq "" || ![is_buffer $driver]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

proc scan_reorder {} {
  set chains [expr {$::scan_clk_chains + $::scan_pclk_chains}]
  set removed 0
  for {set index 0} {$index < $chains} {incr index} {
    set chain [chain_flops $index]
    if {[llength $chain] < 3} {
      continue
    }
    set leaves [dict create]
    foreach inst [lrange $chain 1 end-1] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [list [lindex $chain 0]]
    foreach members [dict values $leaves] {
      lappend order {*}$members
    }
    lappend order [lindex $chain end]

    set old {}
    for {set i 1} {$i < [llength $order]} {incr i} {
      set si [[lindex $order $i] findITerm SI]
      lappend old [$si getNet]
      $si disconnect
      $si connect [output_net [lindex $order [expr {$i - 1}]] QN]
    }
    incr removed [remove_dead_buffers $old]
    puts "scan: chain $index regrouped on [dict size $leaves] clock leaves"
  }
  puts "scan: $removed buffers left without loads were removed"
}

# RETILE
# The tree builder moves every clock gate to the centre of its registers, so the tiles of scan
# enable loads drawn at placement spread up to 330 um and missed the slew limit. Once the tree
# stands, the loads of each tile are grouped again by where they now stand, and each new tile
# buffer hangs on the nearest leaf net of the enable tree.
proc scan_enable_retile {} {
  set block [ord::get_db_block]
  set leaves {}
  set tiles {}
  foreach net [$block getNets] {
    if {[string match scan_en_chain* [$net getName]]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net {*}[inst_center [$iterm getInst]]]
        }
      }
    } elseif {[string match scan_en_tile* [$net getName]]} {
      lappend tiles $net
    }
  }

  # the enable nets are held against repair, and a held net takes no edit either
  foreach net [$block getNets] {
    if {[string match scan_en* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }

  set loads {}
  set old {}
  foreach net $tiles {
    set inverted 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set inverted [string match INV* [[$driver getMaster] getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list $iterm $inverted]
        $iterm disconnect
      }
    }
    lappend old [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set removed [remove_dead_buffers $old]

  set tile [um $::scan_en_tile]
  set groups [dict create]
  foreach load $loads {
    lassign $load iterm inverted
    lassign [inst_center [$iterm getInst]] x y
    dict lappend groups [list $inverted [expr {$x / $tile}] [expr {$y / $tile}]] $iterm
  }
  set group 0
  dict for {key iterms} $groups {
    set master [expr {[lindex $key 0] ? $::scan_en_invert : $::scan_en_trunk}]
    for {set first 0} {$first < [llength $iterms]} {incr first $::scan_en_group} {
      set members [lrange $iterms $first [expr {$first + $::scan_en_group - 1}]]
      set gx 0
      set gy 0
      foreach iterm $members {
        lassign [inst_center [$iterm getInst]] x y
        incr gx $x
        incr gy $y
      }
      set gx [expr {$gx / [llength $members]}]
      set gy [expr {$gy / [llength $members]}]
      set nearest ""
      set best 0
      foreach leaf $leaves {
        lassign $leaf net lx ly
        set distance [expr {abs($lx - $gx) + abs($ly - $gy)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $net
          set best $distance
        }
      }
      set buffer [buffer_at $master "scan_en_leaf_retile$group" $gx $gy]
      set net [odb::dbNet_create $block "scan_en_retile$group"]
      [$buffer findITerm A] connect $nearest
      [$buffer findITerm Y] connect $net
      foreach iterm $members {
        $iterm connect $net
      }
      incr group
    }
  }
  foreach net [$block getNets] {
    if {[string match scan_en* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "scan: [llength $loads] other scan enable loads regrouped behind $group tile buffers, $removed branch buffers removed"
}

# One line per chain, scan input first, for the shift simulation.
proc write_chains {file} {
  set handle [open $file w]
  for {set index 0} {$index < $::scan_clk_chains + $::scan_pclk_chains} {incr index} {
    set names {}
    foreach inst [chain_flops $index] {
      lappend names [string map {\\ {}} [$inst getName]]
    }
    puts $handle "scan_in\[$index\] [join $names] scan_out\[$index\]"
  }
  close $handle
}
