# ----------------------------------------------------------------
# reserves.tcl  Register groups of the reserve check for the grade
# ----------------------------------------------------------------

# The loop register of cycle A holds sign and magnitude of u, which
# synthesis names after the slicer's compare parts.
dict set endpoints loop_cycle_a {u_slicer.g_part*}
