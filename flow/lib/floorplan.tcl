source [file dirname [info script]]/read.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/reports.tcl

read_netlist
source $block_dir/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source $block_dir/pins.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/lib/pdn.tcl

scan_swap
join_gate_test_pins
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage floorplan
report_floorplan floorplan
