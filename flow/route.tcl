# ----------------------------------------------------------------
# route.tcl  Global route, antennas, fill and detailed route
# ----------------------------------------------------------------

source flow/common.tcl
load_checkpoint 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing

# ================================================================
# Global route
# ================================================================
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route

# ================================================================
# Antennas
# ================================================================
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose

# ================================================================
# Fill
# ================================================================
# Filler goes in before detailed routing, where it routes clean. The
# kit's decap cells are left out.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies

# ================================================================
# Detailed route
# ================================================================
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antenna.rpt

estimate_parasitics -global_routing
report_stage 5_route
write_db $build_dir/5_route.odb
