set platform $::env(FLOW_HOME)/platforms/asap7

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach cells {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${cells}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}

# NETLIST
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
