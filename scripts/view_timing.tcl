source flow/lib/read.tcl

# ONE CORNER
set corner [string tolower $::env(HANDOFF_CORNER)]
set corner_names [list $corner]
set corner_tags  [list $corner [string toupper $corner]]
set side $::env(VIEW_SIDE)
set sdc $::env(VIEW_SDC)

# SAMPLED PORTS
# Control bits of every interface and a stride through each data bus, given as bus, first bit, last
# bit and stride. Inputs that the netlist leaves unconnected are left out, since neither view times
# them.
set interfaces {
  loss     {loss_valid loss_ready loss_data 0 13 4}
  ack      {ack_valid ack_ready ack_data 0 13 4}
  apb      {apb_psel apb_pwrite apb_pready apb_pslverr apb_paddr 2 11 3 apb_pwdata 0 31 8 apb_prdata 0 31 8}
  send     {snd_valid snd_ready snd_data 11 143 16}
  requeue  {rq_valid rq_ready rq_data 0 127 16}
  north    {dma_n_valid dma_n_be 0 63 16 dma_n_data 0 511 32}
  south    {dma_s_valid dma_s_be 0 63 16 dma_s_data 0 511 32}
  scan     {scan_in 0 15 5 scan_out 0 15 5}
}
set members {
  loss {^loss_} ack {^ack_} apb {^apb_} send {^snd_} requeue {^rq_} north {^dma_n_} south {^dma_s_}
  scan {^scan_(in|out)\[}
}

proc sampled_ports {words} {
  set names {}
  while {[llength $words] > 0} {
    if {[llength $words] >= 4 && [string is integer -strict [lindex $words 1]]} {
      lassign $words bus first last stride
      for {set bit $first} {$bit <= $last} {incr bit $stride} {
        lappend names "$bus\[$bit\]"
      }
      if {($last - $first) % $stride != 0} {
        lappend names "$bus\[$last\]"
      }
      set words [lrange $words 4 end]
    } else {
      lappend names [lindex $words 0]
      set words [lrange $words 1 end]
    }
  }
  return $names
}

# The model lumps each port net into a pin capacitance, which is furthest from the routed net where
# that net is long. The most loaded port of each interface is sampled too, by the model's own figure.
proc pin_loads {model} {
  set loads {}
  set handle [open $model]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set name $pin
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> load] && [info exists name]} {
      dict set loads $name $load
      unset name
    }
  }
  close $handle
  return $loads
}

set loads [pin_loads $::env(VIEW_MODEL)]
set samples {}
foreach {interface words} $interfaces {
  set names [sampled_ports $words]
  set heaviest ""
  dict for {pin load} $loads {
    if {[regexp [dict get $members $interface] $pin] && ($heaviest eq "" || $load > [dict get $loads $heaviest])} {
      set heaviest $pin
    }
  }
  if {$heaviest eq ""} {
    error "the model has no pin of the $interface interface"
  }
  if {$heaviest ni $names} {
    lappend names $heaviest
  }
  dict set samples $interface $names
}

# DESIGN
# The flat side is the routed netlist with its own parasitics. The model side is a shell that
# holds the block once, by its abstract and its timing model, with nothing between pins and ports.
if {$side eq "flat"} {
  read_timing_libraries
  read_db $::build_dir/final.odb
  set ::clock_tree_built 1
  read_spef $::build_dir/final.spef
  read_constraints $sdc
} elseif {$side eq "model"} {
  set model $::env(VIEW_MODEL)
  set shell $::env(VIEW_OUT).v
  set handle [open $::build_dir/final.v]
  set declarations {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s} $line]} {
      lappend declarations $line
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $handle
  if {[llength $declarations] == 0} {
    error "no port declarations in $::build_dir/final.v"
  }
  set ports {}
  foreach line $declarations {
    lappend ports [lindex [string trimright $line { ;}] end]
  }
  set handle [open $shell w]
  puts $handle "module ${design_top}_shell ([join $ports {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $design_top u_block ([join [lmap port $ports {format {.%s(%s)} $port $port}] {, }]);"
  puts $handle "endmodule"
  close $handle

  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs [list $::env(VIEW_LEF)]] {
    read_lef $lef
  }
  read_timing_libraries
  read_liberty -corner $corner $model
  read_verilog $shell
  link_design ${design_top}_shell
  read_sdc $sdc
  if {[info exists ::env(VIEW_EXTRA)] && $::env(VIEW_EXTRA) ne ""} {
    source $::env(VIEW_EXTRA)
  }
} else {
  error "VIEW_SIDE must be flat or model"
}
set_propagated_clock [all_clocks]

# PORT SLACK
proc port_slack {port delay} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

set handle [open $::env(VIEW_OUT).tsv w]
puts $handle "interface\tport\tdirection\tsetup\thold"
set count 0
dict for {interface names} $samples {
  foreach name $names {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "no port $name"
    }
    puts $handle [join [list $interface $name [get_property $port direction] [port_slack $port max] \
      [port_slack $port min]] \t]
    incr count
  }
}
close $handle

# The worst paths of the whole block, inside it included, only where the block is flat.
if {$side eq "flat"} {
  set handle [open $::env(VIEW_OUT).worst.tsv w]
  puts $handle "setup\thold"
  puts $handle [format "%.2f\t%.2f" [worst_slack -max] [worst_slack -min]]
  close $handle
}
puts "view timing: $side, [string toupper $corner], $count ports"
