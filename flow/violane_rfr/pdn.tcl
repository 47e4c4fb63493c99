# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 to M7 carry the straps, and M8 and M9 form the mesh under
# the bumps. M9 is as resistive as the lower layers, so it runs at a 5.4 um pitch for each rail and
# every bump pad covers two or three straps of its own rail. M8 crosses them every 10 um. Straps of
# 1.6 um need 1.0 um of spacing on M8 and M9.
# The row rails are only 18 nm wide, so the M5 pitch sets most of the drop in the rows. At 10.8 um
# the row ends beside a macro lay up to 9 um from the nearest strap. M6 runs at the same 5.4 um
# pitch, so the M5 straps of the core and of the macro grid meet it twice as often.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps cross the macros' horizontal M4 supply pins and reach the core grid's M6. A macro draws
# more current than the rows beside it, and at a 5.4 um pitch a 256x32 macro reached the grid
# through two straps of each rail.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
