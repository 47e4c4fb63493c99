proc bus {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set i $msb} {$i != $lsb + $step} {incr i $step} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Each byte of the through bus sits beside its enable, and the valid sits between bytes 31 and 32,
# halfway between the two column corridors.
proc through_bus {side} {
  set pins {}
  for {set byte 0} {$byte < 64} {incr byte} {
    if {$byte == 32} {
      lappend pins dma_${side}_valid
    }
    lappend pins "dma_${side}_be\[$byte\]"
    lappend pins {*}[bus dma_${side}_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  }
  return $pins
}

# WEST EDGE, NORTH TO SOUTH
set pin_order(west) [concat \
  apb_psel apb_penable apb_pwrite [bus apb_paddr 11 0] [bus apb_pwdata 31 0] \
  [bus apb_prdata 31 0] apb_pready apb_pslverr pclk presetn \
  loss_valid loss_ready [bus loss_data 31 0] \
  clk rst_n \
  ack_valid ack_ready [bus ack_data 31 0] \
  test_mode scan_en [bus scan_in 0 15] [bus scan_out 0 15]]

# EAST EDGE, NORTH TO SOUTH
set pin_order(east) [concat \
  snd_valid snd_ready [bus snd_data 143 0] \
  rq_valid rq_ready [bus rq_data 127 0]]

# NORTH AND SOUTH EDGES, WEST TO EAST
set pin_order(north) [through_bus n]
set pin_order(south) [through_bus s]
