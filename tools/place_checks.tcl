set def $::env(CHECK_DEF)
set libraries $::env(CHECK_LIBRARIES)
set platform $::env(FLOW_HOME)/platforms/asap7

# VIEWS
set channel [open $libraries r]
foreach library [split [string trim [read $channel]] "\n"] {
  read_liberty $library
}
close $channel
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach cells {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${cells}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $def

# CONSTRAINTS
read_sdc $::env(CHECK_SDC)
check_setup -verbose

# PLACEMENT
check_placement -verbose

# MACROS
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![string match "*PLACED" [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "FIRM"} {
    puts "Illegal macro [$inst getName]: not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Illegal macro [$inst getName]: outside the core"
  }
}

# SUPPLIES
foreach net {VDD VSS} {
  check_power_grid -net $net
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
