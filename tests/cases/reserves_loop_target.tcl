# ----------------------------------------------------------------
# reserves_loop_target.tcl  Decision-loop reserve raised to 1.0 ns
# ----------------------------------------------------------------

dict set reserves loop_cycle_b 1.0
