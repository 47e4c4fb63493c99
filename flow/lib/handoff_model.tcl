source [file dirname [info script]]/read.tcl

# ONE CORNER
set corner [string tolower $::env(HANDOFF_CORNER)]
set corner_names [list $corner]
set corner_tags  [list $corner [string toupper $corner]]

read_stage final
read_spef $::build_dir/final.spef

# TIMING MODEL
set model $::env(HANDOFF_MODEL)
write_timing_model -corner $corner -library_name ${design_top}_$corner -cell_name $design_top $model
