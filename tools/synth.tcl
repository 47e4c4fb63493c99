lassign $argv top file_list sdc out_dir threads

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros {fakeram_256x64 fakeram7_256x32 fakeram_256x128}

# LIBRARIES
# LVT first, since it gives the units, the flops and the clock cells. SLVT
# adds faster logic only. The RVT sequential view is read for the clock gate
# that the wrapper instantiates and serves nothing else.
set libraries {}
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib
               INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz
               AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
               SEQ_RVT_SS_nldm_220123.lib} {
  lappend libraries $lib_dir/asap7sc7p5t_$group
}
foreach macro $macros {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# CELL CHOICE
# Flops are limited to those with a scan twin (DFFHQNx*), because scan
# replaces them after the floorplan.
# The kit's inverting gates of under one drive (the xp cells) are the only
# small forms of most of its complex gates: barred, the read and hold
# multiplexers came out as AO32, OA331 and OA332 cells. They are used at a
# drive of 0.5 and up with at most two transistors in series. The weakest
# (xp33, xp25, xp2) and the half-drive gates with three or four in series
# stay out, since they are slow on any wire. The delay cells are for hold
# repair in layout only.
set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* HB*_ASAP7* *_ASAP7_75t_R}
set_dont_use {AOI211xp5_ASAP7* AOI221xp5_ASAP7* AOI322xp5_ASAP7* OAI211xp5_ASAP7* OAI221xp5_ASAP7*
              O2A1O1Ixp5_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* NAND4xp75_ASAP7* NOR4xp75_ASAP7*}
set_dont_use {SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# SOURCES
set sources {}
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $channel
read_rtl -top $top {*}$sources

# REGISTERS
# Registers keep their names and polarity so that the equivalence check and
# the sign-off register comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set_thread_count $threads
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATES
# Every gate that the RTL places stays, even one whose enable is constant,
# so the tree and the equivalence check see the structure as written.
set_dont_touch [get_cells -hierarchical *.u_icg]

# Sets of eight bits and more that share an enable load through an inferred
# gate of the same cell in place of a hold multiplexer on every bit. None goes
# behind a gate of the RTL, since two gates in series deepen every branch of
# the tree. The test pin comes tied low and is joined to scan_en in layout.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -not_behind_gates

# SYNTHESIS
file mkdir $out_dir
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/netlist.v
set channel [open $out_dir/libraries.txt w]
puts $channel [join $libraries "\n"]
close $channel
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
report_results > $out_dir/results.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
