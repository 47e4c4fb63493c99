# INPUTS
set design_top     violane_rfr
set platform_dir   $::env(PLATFORM_DIR)
set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters  {fakeram_256x64 fakeram7_256x32 fakeram_256x128}
set macro_lefs     {}
set macro_libs     {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# LIBRARIES BY CORNER
set corner_names   {slow fast}
set corner_tags    {slow SS fast FF}
proc corner_libs {tag} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  return [concat $files $::macro_libs]
}

# Cells that repair may not add. SDFH and ICG come in through the netlist and the scan swap only.
# The HB delay cells are taken back from the *xp* pattern, since hold repair needs fewer of them
# than of plain buffers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQNx1*}
set hold_cells     {HB*_ASAP7*}
set timing_derate        0.05
set macro_timing_derate  0.10

# FLOORPLAN
set core_utilization   0.52
set core_aspect        1.3    ;# width over height
set core_margin        1.08   ;# die edge to core, four rows

# The outline was fixed at netlist freeze from the low-power netlist (52.0%
# at 1.3:1, 52.6% with taps). A later netlist is placed in the same outline.
set core_outline       {265.356 204.12}
set place_site         asap7sc7p5t
set bank_channel       10.0   ;# between the pin edges of a bank pair
set pair_gap           2.0    ;# between neighbouring pairs, halos aside
set pmap_channel       8.0
set stab_channel       8.0
set macro_halo         1.0    ;# um kept clear around every macro
set west_end_margin    2.16   ;# um between the west edge and the packet map
set east_end_margin    2.16
set station_density    0.45
set xbar_density       0.45   ;# 0.50 left router faults in the fence of the smaller outline

# TAPS AND GRID
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25
set feed_pitch         50.0   ;# bump pitch of each rail
set bump_pad           16.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_corner_keepout   2.0

# PLACEMENT
set place_density      0.55
set signal_layers      M2-M7
set clock_layers       M4-M7

# PORTS
set test_mode_port     test_mode
set port_buffer        BUFx4_ASAP7_75t_R

# SCAN
set scan_twins         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_clk_chains    15
set scan_pclk_chains   1
set scan_en_port       scan_en
set scan_en_group      24     ;# scan enable pins behind one leaf buffer
set scan_en_leaf       BUFx4_ASAP7_75t_L
set scan_en_trunk      BUFx8_ASAP7_75t_L
set scan_en_root       BUFx12_ASAP7_75t_L
set scan_en_invert     INVx8_ASAP7_75t_L
set scan_en_tile       50     ;# um, side of a tile of other scan enable loads
set scan_en_fanout     12     ;# branch buffer loads
set scan_en_span       100    ;# um, half perimeter of a branch net
set scan_never_last    {*.meta*}

# CLOCK TREE
set cts_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer    BUFx12_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
set cts_max_skew       30     ;# ps, the libraries' time unit
set cts_wire_layer     M5
set hold_margin        5      ;# ps, kept for flat timing at the top
set slew_margin        10     ;# percent below the libraries' limits
set cap_margin         10

# ROUTING AND FINISH
set route_threads      4
set filler_cells       {}
foreach vt {L R SL} {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${filler}_ASAP7_75t_$vt
  }
}
