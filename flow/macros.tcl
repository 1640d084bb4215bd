# ----------------------------------------------------------------
# macros.tcl  SRAM placement, halos and placement blockages
# ----------------------------------------------------------------

source flow/common.tcl
load_checkpoint 2_1_floorplan

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $sram_master]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# ================================================================
# Symbol buffers and decision memory
# ================================================================
# The symbol buffers' bit masks are tied high, while the decision
# memory writes through its mask: that tells them apart.
set banks {}
set decision {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set driver [[[$inst findITerm {A_BM[0]}] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq [lindex $tie_high 0]} {
        lappend banks [$inst getName]
    } else {
        lappend decision [$inst getName]
    }
}
if {[llength $banks] != 12 || [llength $decision] != 1} {
    error "expected 12 symbol buffer SRAMs and one decision SRAM, found [llength $banks] and [llength $decision]"
}
set banks [lsort -dictionary $banks]

# ================================================================
# Buffer A on the west edge, buffer B on the east edge
# ================================================================
# Each column is three pairs stacked from the north. The upper macro
# of a pair is R0 and the lower one MX, so that both face the shared
# channel between them.
set pair_pitch [expr {2 * $height + $macro_channel + $macro_pair_gap}]
set column_bottom {}
foreach column {0 1} x [lrange $macro_columns 0 1] {
    for {set pair 0} {$pair < $macro_pairs} {incr pair} {
        set upper_y [expr {$macro_north_y - $height - $pair * $pair_pitch}]
        set lower_y [expr {$upper_y - $macro_channel - $height}]
        set upper [lindex $banks [expr {6 * $column + 2 * $pair}]]
        set lower [lindex $banks [expr {6 * $column + 2 * $pair + 1}]]
        place_macro -macro_name $upper -location [list $x $upper_y] -orientation R0 -exact
        place_macro -macro_name $lower -location [list $x $lower_y] -orientation MX -exact
    }
    lappend column_bottom $lower_y
}

# ================================================================
# Decision memory at the north end of the corridor
# ================================================================
set decision_y [expr {$macro_north_y - $height}]
place_macro -macro_name [lindex $decision 0] -location [list $decision_x $decision_y] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows under the macros are cut, or the Metal1 follow pins of the grid
# would run through the SRAMs' own Metal1. The slivers beside the
# columns go too, since no TopMetal1 strap could feed their rails.
set row_min_width 20.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ================================================================
# Halos and blockages
# ================================================================
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list [expr {double([$box xMin]) / $dbu - $macro_halo}] \
                                  [expr {double([$box yMin]) / $dbu - $macro_halo}] \
                                  [expr {double([$box xMax]) / $dbu + $macro_halo}] \
                                  [expr {double([$box yMax]) / $dbu + $macro_halo}]]
}

# Slivers between the core edge and the columns, above the macros and
# between the backs of two pairs take no cells, because their rows are
# too short to use and their pins could not be reached.
lassign $core_area core_x0 core_y0 core_x1 core_y1
set centre_x [expr {([lindex $die_area 0] + [lindex $die_area 2]) / 2.0}]
foreach x [lrange $macro_columns 0 1] bottom $column_bottom {
    set x0 [expr {$x - $macro_halo}]
    set x1 [expr {$x + $width + $macro_halo}]
    if {$x < $centre_x} {
        create_blockage -region [list $core_x0 [expr {$bottom - $macro_halo}] $x0 $core_y1]
    } else {
        create_blockage -region [list $x1 [expr {$bottom - $macro_halo}] $core_x1 $core_y1]
    }
    for {set pair 1} {$pair < $macro_pairs} {incr pair} {
        set gap_top [expr {$macro_north_y - $pair * $pair_pitch + $macro_halo}]
        create_blockage -region [list $x0 [expr {$gap_top - $macro_pair_gap - 2 * $macro_halo}] $x1 $gap_top]
    }
}
create_blockage -region [list $core_x0 $macro_north_y $core_x1 $core_y1]

check_macros
write_db $build_dir/2_2_macros.odb
