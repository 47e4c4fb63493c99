# The model's delays take 10% of derate here, as if the top added its own 5% to a block that
# already held it. Every output then reads about 30 ps late for setup and early for hold.
set_timing_derate -cell_delay -early 0.90 [get_cells u_block]
set_timing_derate -cell_delay -late 1.10 [get_cells u_block]
