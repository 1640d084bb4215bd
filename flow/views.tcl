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
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_name}_$corner $views/${design_name}_$corner.lib

# ================================================================
# Abstract
# ================================================================
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
}
