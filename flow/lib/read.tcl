set flow_dir   [file normalize [file dirname [info script]]/..]
set design     $::env(DESIGN)
set block_dir  $flow_dir/$design
set build_dir  $::env(BUILD_DIR)
source $block_dir/setup.tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

proc read_timing_libraries {} {
  define_corners {*}$::corner_names
  foreach {corner tag} $::corner_tags {
    foreach lib [corner_libs $tag] {
      read_liberty -corner $corner $lib
    }
  }
}

# Derates are set again after every read of the constraints, so a stage never times without them.
proc read_constraints {{sdc ""}} {
  if {$sdc eq "" && [info exists ::env(STAGE_SDC_FILE)]} {
    set sdc $::env(STAGE_SDC_FILE)
  } elseif {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  read_sdc $sdc
  set_timing_derate -early [expr {1.0 - $::timing_derate}]
  set_timing_derate -late  [expr {1.0 + $::timing_derate}]
  foreach master $::macro_masters {
    set_timing_derate -cell_delay -early [expr {1.0 - $::macro_timing_derate}] [get_lib_cells */$master]
    set_timing_derate -cell_delay -late  [expr {1.0 + $::macro_timing_derate}] [get_lib_cells */$master]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  unset_dont_use $::hold_cells
}

proc read_netlist {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_timing_libraries
  read_verilog $::env(NETLIST)
  link_design $::design_top
  read_constraints
}

proc read_stage {name {sdc ""}} {
  read_timing_libraries
  read_db $::build_dir/$name.odb
  if {$name in {cts route eco final}} {
    set ::clock_tree_built 1
  }
  read_constraints $sdc
  if {$name in {cts route eco final}} {
    set_propagated_clock [all_clocks]
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {$name ne "floorplan"} {
    hold_port_buffers
  }
}

# Extracted wires reach the timer through a SPEF, as in any OpenROAD session.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}

# Instances by a glob on their full flat name, the way the floorplan finds macros and stations.
proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_one {pattern} {
  set found [find_insts $pattern]
  if {[llength $found] != 1} {
    error "expected one instance for $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# A port's own buffer is held against repair. Hold repair otherwise turns input buffers into delay
# cells too weak for their wires, or puts a delay cell between the port and its buffer, and
# sign-off wants a buffer on every port.
proc hold_port_buffers {} {
  set held 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    if {[$master getMTermCount] != 4 || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
      continue
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr held
  }
  puts "ports: $held port buffers held"
  return $held
}
