# ----------------------------------------------------------------
# global_place.tcl  Global placement, scan stitching and tie cells
# ----------------------------------------------------------------

source flow/common.tcl
load_checkpoint 2_4_grid
read_constraints
set_dont_use $dont_use_cells
set_routing

# ================================================================
# Global placement
# ================================================================
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# ================================================================
# Scan chains
# ================================================================
source flow/scan_stitch.tcl

# ================================================================
# Tie cells
# ================================================================
# Flops without a reset tie their reset pins high, thousands of them,
# so one tie cell serves up to eight neighbouring pins.
repair_tie_fanout -separation 5 -max_fanout 8 [join $tie_low /]
repair_tie_fanout -separation 5 -max_fanout 8 [join $tie_high /]
connect_supplies

# ================================================================
# Checks
# ================================================================
estimate_parasitics -placement
check_constrained
check_supplies
check_macros

report_stage 3_1_global_place
write_db $build_dir/3_1_global_place.odb
