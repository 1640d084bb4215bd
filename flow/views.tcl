# ----------------------------------------------------------------
# views.tcl  Hand-off abstract, parasitics and timing model
# ----------------------------------------------------------------

source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set views     $build_dir/views
file mkdir $views
set_thread_count $thread_count

# Each run loads one corner, because with several corners loaded the
# fast model takes the slow clock-to-output and hides hold at the chip.
# The flow itself times only slow and fast, so the typical corner's
# libraries and capacitance scale are set here.
set corner_libs(typ) [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                          $kit_ref/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
dict set spef_cap_scale typ 1.0

set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl

# ================================================================
# Parasitics
# ================================================================
# The kit's rules are nominal, so each corner scales the capacitance as
# the sign-off extraction does.
set capacitance_scale [dict get $spef_cap_scale $corner]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $views/${design_name}_$corner.spef
read_spef $views/${design_name}_$corner.spef

# ================================================================
# Timing model
# ================================================================
set ::clock_tree_built 1
# The model is written from func.sdc without its input driver: OpenROAD's
# model writer counts a set_driving_cell into every arc from the clock
# pin, which would make the chip read hold at the block's inputs better
# than it is. The chip applies its own drivers to the model's tables,
# which are indexed by input slew.
set sdc_file [open constraints/func.sdc]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set kept {}
set dropped 0
foreach line $sdc_lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != 1} {
    error "views: func.sdc holds $dropped set_driving_cell lines, one expected"
}
set view_sdc $views/func_model_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join $kept \n]
close $sdc_file
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_name}_$corner $views/${design_name}_$corner.lib

# ================================================================
# Abstract
# ================================================================
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
}
