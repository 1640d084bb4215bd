# ----------------------------------------------------------------
# settings.tcl  Flow settings of the speed grade g16
# ----------------------------------------------------------------
# Sourced at the end of flow/settings.tcl when GRADE is g16. Each entry
# overrides release 1.0.1's setting of the same name.

# ================================================================
# Clock
# ================================================================
source grade/g16/period.sdc
set synth_period_ps      7690

# ================================================================
# Placement and repair
# ================================================================
# Data slews are held to 1.0 ns, well inside the Liberty's 2.507 ns table
# end. A limit of 0.6 ns took 0.21 points more utilization at placement.
set data_slew_limit      1.00
set flop_load_limit_ff   60.0
set reset_tree_net       rst_n_sync

# ================================================================
# Clock tree
# ================================================================
# Ungated registers hang in groups as gated ones do, the subtree tops are
# joined in pairs, and an early branch takes a smaller buffer before a
# delay cell, so that no delay cell sits in front of a leaf. The tighter
# tolerance holds the register spread at the slow corner under 0.2 ns.
set free_group_span      250.0
set free_group_cell      sg13g2_buf_2
set equal_repeaters      1
set balanced_top         1
set balance_sizes        {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set balance_rounds       5
set pad_tolerance        0.03
set report_insertion     1

# ================================================================
# Routed clock
# ================================================================
# The routed tree is held to 0.14 ns, which leaves 60 ps of the grade's
# 0.2 ns window to the sign-off extraction.
set routed_clock_goal    0.14

# ================================================================
# Decision loop
# ================================================================
# Cycle A ends at the sign and magnitude of u, which synthesis names
# after the slicer's compare parts.
set loop_cycle_a_registers {u_slicer.g_part*}

# The grade holds its register spread under 0.2 ns, and its final
# revision has spent the loop reserve, so the loop gate takes no lag.
set loop_clock_lag         0.0
