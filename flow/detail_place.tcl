# ----------------------------------------------------------------
# detail_place.tcl  Repair at the slow corner and legal placement
# ----------------------------------------------------------------

source flow/common.tcl
load_checkpoint 3_1_global_place
read_constraints
set_dont_use $dont_use_cells
set_routing
estimate_parasitics -placement

# ================================================================
# Port buffers and electrical repair
# ================================================================
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design
detailed_placement

# ================================================================
# Setup repair
# ================================================================
# Buffering moves of repair_timing string rebuffer cells in series on
# side paths and then fail on them. Such chains are taken out again and
# the later rounds resize and swap only.
proc remove_buffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend names [$inst getName] [[$driver getInst] getName]
        }
    }
    set names [lsort -unique $names]
    puts "removing [llength $names] chained rebuffer cells"
    if {[llength $names]} { remove_buffers {*}$names }
}

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering
detailed_placement
optimize_mirroring

# ================================================================
# Checks
# ================================================================
check_placement -verbose
connect_supplies
estimate_parasitics -placement
check_constrained
check_supplies
check_macros

report_stage 3_2_detail_place
write_db $build_dir/3_2_detail_place.odb
