# ----------------------------------------------------------------
# final.tcl  Final database, netlist and GDS
# ----------------------------------------------------------------

source flow/common.tcl
load_checkpoint 5_route
connect_supplies
check_supplies
check_macros

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ================================================================
# GDS
# ================================================================
set cell_gds $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds $kit_ref/sg13g2_sram/gds/$sram_master.gds
exec $::env(PYTHON_EXE) flow/gds.py $build_dir/6_final.def $build_dir/6_final.gds \
    $platform_dir/sg13g2.map $tech_lef $cell_lef $sram_lef -- $cell_gds $sram_gds >@ stdout 2>@ stderr
