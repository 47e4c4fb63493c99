# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan and reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take twice the derate.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# loss and ack ports
set_input_delay {*}$core_side -max 450 [get_ports {loss_valid loss_data[*] ack_valid ack_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {loss_valid loss_data[*] ack_valid ack_data[*]}]
set_output_delay {*}$core_side -max 450 [get_ports {loss_ready ack_ready}]
set_output_delay {*}$core_side -min 0 [get_ports {loss_ready ack_ready}]

# send and requeue ports
set_input_delay {*}$core_side -max 600 [get_ports {snd_valid snd_data[*] rq_ready}]
set_input_delay {*}$core_side -min 0 [get_ports {snd_valid snd_data[*] rq_ready}]
set_output_delay {*}$core_side -max 600 [get_ports {snd_ready rq_valid rq_data[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {snd_ready rq_valid rq_data[*]}]

# through bus
set_input_delay {*}$core_side -max 500 [get_ports {dma_n_valid dma_n_be[*] dma_n_data[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {dma_n_valid dma_n_be[*] dma_n_data[*]}]
set_output_delay {*}$core_side -max 500 [get_ports {dma_s_valid dma_s_be[*] dma_s_data[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {dma_s_valid dma_s_be[*] dma_s_data[*]}]

# APB
set_input_delay {*}$apb_side -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_side -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_side -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_side -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# test ports
# Chains 0 to 14 shift on clk and chain 15 on pclk. The mode pins reach both domains.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_side -max 600 [get_ports [concat test_mode scan_en $core_scan_in]]
set_input_delay {*}$core_side -min 0 [get_ports [concat test_mode scan_en $core_scan_in]]
set_output_delay {*}$core_side -max 600 [get_ports $core_scan_out]
set_output_delay {*}$core_side -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_side -max 600 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_side -max 600 -add_delay [get_ports {test_mode scan_en}]
set_input_delay {*}$apb_side -min 0 -add_delay [get_ports {test_mode scan_en}]
set_output_delay {*}$apb_side -max 600 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# Every clk and pclk crossing passes a request and acknowledge handshake with
# held data, so only its flight is bounded and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold across the crossing is covered by the two-flop synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# Both resets are asynchronous and enter through their own synchronizer, so
# only the flight to its first stage is bounded. The zero input delays only
# give the bound a launching clock.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$apb_side 0 [get_ports presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizer absorbs any hold violation of an asynchronous input.
set_false_path -hold -from [get_ports {rst_n presetn}]
