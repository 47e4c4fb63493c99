source [file dirname [info script]]/measure_read.tcl

set def_file $::build_dir/final.def
if {[info exists ::env(MEASURE_DEF)]} {
  set def_file $::env(MEASURE_DEF)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Standard cells by threshold, taps, fillers and decaps left out.
set limit 32.0
array set count {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr count($vt)
  }
}
set total [expr {$count(L) + $count(R) + $count(SL)}]

open_excerpt vt
say [format "%-8s %8s %8s" threshold cells share]
foreach {vt label} {L LVT R RVT SL SLVT} {
  say [format "%-8s %8d %7.1f%%" $label $count($vt) [expr {$total ? 100.0 * $count($vt) / $total : 0.0}]]
}
set share [expr {$total ? 100.0 * $count(SL) / $total : 100.0}]
say [format "SLVT share %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
close_excerpt [expr {$total == 0 || $share > $limit}]
