# ----------------------------------------------------------------
# flow.sdc  Placement and repair constraints of ici_canceller
# ----------------------------------------------------------------

source constraints/func.sdc

# Scan mode is released in the flow, so that its port gets a buffer
# and the reset bypass to every register is repaired with the rest.
unset_case_analysis [get_ports scan_mode]

# Before the tree, the SRAM clock pins carry the lead of their own branch,
# so that repair sees the read and write paths as the tree will make them.
# A pin latency would override the propagated clock, so it is set only
# while the tree is not built.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency -1.0 [get_pins -of_objects [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] -filter "lib_pin_name == A_CLK"]
}

# Scan shift times the release of rst_n at the reset synchronizer from
# the mean clock arrival, with a removal check. The flow times it so in
# every mode, so that repair gives those reset pins their delay.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]

# Slew bound of a speed grade, set in its settings. The release keeps
# the Liberty's own limit. It is set on the design, since repair_design
# ignores a limit set with -data_path on the clocks. Repair leaves clock
# nets alone, so in effect it bounds the data nets.
if {[info exists ::data_slew_limit] && $::data_slew_limit ne ""} {
    set_max_transition $::data_slew_limit [current_design]
}
