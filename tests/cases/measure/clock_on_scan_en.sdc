# The core clock is put on a port that reaches no clock pin, so the clock measurement must find no
# sinks for it.
create_clock -name clk -period 1111 [get_ports scan_en]
create_clock -name pclk -period 10000 [get_ports pclk]
