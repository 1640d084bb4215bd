# ----------------------------------------------------------------
# final.tcl  Final database, netlist and GDS
# ----------------------------------------------------------------

source flow/common.tcl
source flow/routing.tcl
load_checkpoint 5_route
connect_supplies
check_supplies
check_macros
check_diodes

# A Verilog netlist can't hold a net and an instance of one name, which
# insert_buffer gives where its numbered buffer and net names meet.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    $net rename ${name}_net
    incr renamed
}
puts "$renamed nets renamed after instances of the same name"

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
