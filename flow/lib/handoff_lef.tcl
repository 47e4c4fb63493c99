source [file dirname [info script]]/read.tcl

read_db $::build_dir/final.odb

# ABSTRACT
# Every layer in use is blocked over the whole die, so the top routes nothing across the
# block and reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
