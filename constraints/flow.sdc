# ----------------------------------------------------------------
# flow.sdc  Placement and repair constraints of ici_canceller
# ----------------------------------------------------------------

source constraints/func.sdc

# Scan mode is released in the flow, so that its port gets a buffer
# and the reset bypass to every register is repaired with the rest.
unset_case_analysis [get_ports scan_mode]

# Before the tree, the SRAM clock pins carry the lead of their own branch,
# so that repair sees the read and write paths as the tree will make them.
# A propagated clock ignores this latency once the tree is built.
set_clock_latency -1.0 [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] -filter "lib_pin_name == A_CLK"]
