# ----------------------------------------------------------------
# grid.tcl  Power grid with SRAM macro grids
# ----------------------------------------------------------------

source flow/common.tcl
load_checkpoint 2_3_pins

# ================================================================
# Supply nets
# ================================================================
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ================================================================
# Core grid
# ================================================================
# The TopMetal1 straps are the block's supply pins. TopMetal2 is left
# to the chip, which joins the straps from above. Metal5 straps run
# over the SRAMs only: across the rows they block the via stacks from
# the rails beneath them to TopMetal1, and pdngen cannot repair that.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# ================================================================
# SRAM grids
# ================================================================
# The SRAMs' supply pins run upright on Metal4. Metal5 straps across
# each macro pick them up and meet the TopMetal1 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $top_strap_layer]

pdngen

# ================================================================
# Checks
# ================================================================
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies
check_macros

write_db $build_dir/2_4_grid.odb
