# ----------------------------------------------------------------
# settings.tcl  Flow settings of ici_canceller by stage
# ----------------------------------------------------------------

# ================================================================
# Kit
# ================================================================
set design_name          ici_canceller
set kit_ref              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir         $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master          RM_IHPSG13_1P_512x64_c2_bm_bist

set tech_lef             $platform_dir/lef/sg13g2_tech.lef
set cell_lef             $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef             $kit_ref/sg13g2_sram/lef/$sram_master.lef

set corner_names         {slow fast}
set corner_libs(slow)    [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set corner_libs(fast)    [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $kit_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

set dont_use_cells       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
                          sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set tie_high             {sg13g2_tiehi L_HI}
set tie_low              {sg13g2_tielo L_LO}
set thread_count         8

# ================================================================
# Synthesis
# ================================================================
set synth_period_ps      8203
set synth_driver         sg13g2_buf_4
set synth_load_ff        6.0

# ================================================================
# Floorplan
# ================================================================
set die_area             {0 0 3060 2040}
set core_area            {10.08 11.34 3049.92 2029.86}
set site_name            CoreSite
set track_pitch_x        0.48
set track_pitch_y        0.42
set utilization_target   46.0

# ================================================================
# Macros
# ================================================================
set macro_columns        {20.16 2255.04}
set macro_north_y        2019.78
set macro_channel        120.0
set macro_pair_gap       15.12
set macro_pairs          3
set decision_x           1137.6
set macro_halo           5.04

# ================================================================
# Pins
# ================================================================
set pin_order_south      flow/pins/south.order
set pin_order_west       flow/pins/west.order
set south_pin_layer      Metal2
set west_pin_layer       Metal3
set south_pin_pitch      10.08
set west_pin_pitch       3.36
set west_pin_start       30.24
set south_ports          {bin_* sym_* clk rst_n}

# ================================================================
# Power grid
# ================================================================
set rail_width           0.44
set top_strap_layer      TopMetal1
set top_strap_width      3.2
set top_strap_pitch      100.8
set top_strap_offset     25.2
set sram_strap_width     2.0
set sram_strap_pitch     30.24
set sram_strap_offset    10.08

# ================================================================
# Placement and scan
# ================================================================
set place_density        0.55
set scan_chains          8
set scan_clock_chains    {clk 7 hclk 1}
set scan_enable_port     scan_en

# ================================================================
# Clock tree
# ================================================================
set clock_root_buffer    sg13g2_buf_16
set tree_buffer          sg13g2_buf_16
set leaf_buffer          sg13g2_buf_8
set clock_buffer_step    400.0
set leaf_size            8
set small_leaf_size      6
set small_leaf_units     {u_slicer u_register_file u_output_formatter}
set leaf_span            120.0
set gate_span            250.0
set gate_levels          2
set pad_cells            {sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.10}
set pad_tolerance        0.08
set balance_sizes        {}
set balance_rounds       2
set free_group_span      0.0
set free_group_cell      sg13g2_buf_2
set equal_repeaters      0
set balanced_top         0
set report_insertion     0
set latency_window       0.45
set sram_clock_lead      1.0
set sram_branch_buffer   sg13g2_buf_16
set sram_branch_step     500.0

# ================================================================
# Decision loop
# ================================================================
# Registers that end each cycle of the loop, as the reserve check
# groups them, and the loop's clock gate. The tree hangs both ends of
# the loop from one branch and clocks the gate's registers a lag after
# the others. The routed balance keeps the lag and holds the loop's
# slack to the reserve.
set loop_cycle_a_registers {*result_u*}
set loop_cycle_b_registers {u_slicer.decision_re* u_slicer.decision_im* u_slicer.copy_level*}
set loop_gate_cells        {u_slicer.u_loop_gate.u_cell*}
set loop_clock_lag         0.3
set loop_reserve           0.5

# ================================================================
# Repair
# ================================================================
set slew_margin          20
set cap_margin           20
set hold_margin          0.1

# Data slew bound (ns) and largest load (fF) of a size-1 flop's output
# net after placement repair, both off unless a speed grade sets them
set data_slew_limit      {}
set flop_load_limit_ff   {}
set flop_load_buffer     sg13g2_buf_4

# Clustered buffer tree of a reset net, off unless a speed grade names
# the net. Its buffers are listed by level from the sinks up.
set reset_tree_net       {}
set reset_tree_fanout    8
set reset_tree_buffers   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ================================================================
# Routing
# ================================================================
set route_layers         Metal2-Metal5
set clock_layers         Metal3-Metal5
set layer_adjustment     {Metal2 0.25 Metal3 0.25 Metal4 0.05 Metal5 0.05}

# Tree buffers are sized again on the extracted wires of the routed
# build until the clk registers spread less than this at the slow
# corner, the spread that the tree stage estimated. ECOs keep the tree.
set routed_clock_goal    0.30
set routed_clock_sizes   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set rcx_rules            $platform_dir/IHP_rcx_patterns.rules
set spef_cap_scale       {slow 1.12 fast 0.88}

# ================================================================
# Speed grade
# ================================================================
# A speed grade's own settings, named by GRADE, override those above.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source grade/$::env(GRADE)/settings.tcl
}
