# ----------------------------------------------------------------
# route.tcl  Global route, repair, antennas, detailed route and fill
# ----------------------------------------------------------------

source flow/common.tcl
source flow/routing.tcl
load_checkpoint 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing

# ================================================================
# Diodes at the SRAMs
# ================================================================
place_diodes
detailed_placement
connect_supplies

# ================================================================
# Global route
# ================================================================
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route

# ================================================================
# Repair on global routes
# ================================================================
# Slew, load, setup and hold are repaired at both corners on the global
# routes. Only the nets that legalization then touches are routed again.
repair_all
global_route -start_incremental
place_diodes
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage 5_1_repaired

# ================================================================
# Antennas and detailed route
# ================================================================
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose
route_details

# ================================================================
# Fill
# ================================================================
filler_placement $fillers
connect_supplies
check_placement -verbose
check_diodes
write_db $build_dir/5_1_route.odb

