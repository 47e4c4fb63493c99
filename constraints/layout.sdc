# FUNCTIONAL MODE WITH SHIFT-MODE RESET HOLD
# The layout is timed and repaired with the functional constraints. Shift paths from one scan flop
# to the next are timed in them too, since the scan inputs keep their hold checks.
source [file dirname [info script]]/func.sdc

# RESETS
# In shift mode the reset inputs are ordinary ports with a minimum input delay of 0 ps, so the
# first stages of their synchronizers need hold repair. The functional hold exception on them is
# taken back here, so that repair sees those paths before routing.
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
