# ----------------------------------------------------------------
# check_utilization.tcl  Routed utilization and the outline it implies
# ----------------------------------------------------------------

source flow/settings.tcl
read_db $::env(ROUTED)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }

# ================================================================
# Areas
# ================================================================
# Fill and decap cells are the LEF's spacers and do not count.
set cells      0
set cell_area  0.0
set macros     0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core        [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]
if {$core_area <= 0 || $cells == 0} { error "$::env(ROUTED) has no core or no standard cells" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "standard cells %6d  %12.0f um2" $cells $cell_area]
puts [format "macros         %6d  %12.0f um2" $macros $macro_area]
puts [format "core           %6s  %12.0f um2  %.2f x %.2f um" "" $core_area $core_width $core_height]
puts [format "utilization    %6s  %12.2f %%" "" $utilization]

# ================================================================
# Outline for the target
# ================================================================
# Rows are rounded first and the width then takes the area, so the
# figure stays within a site of the target and within a row of 3:2.
set site        [[lindex [$block getRows] 0] getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set wanted_area [expr {($cell_area + $macro_area) / ($utilization_target / 100.0)}]
set rows        [expr {round(sqrt($wanted_area / 1.5) / $row_height)}]
set height      [expr {$rows * $row_height}]
set sites       [expr {round($wanted_area / $height / $site_width)}]
set width       [expr {$sites * $site_width}]

set die          [$block getDieArea]
set die_width    [expr {$width  + [microns [expr {[$die dx] - [$core dx]}]]}]
set die_height   [expr {$height + [microns [expr {[$die dy] - [$core dy]}]]}]
set outline_util [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]

puts [format "core for %.1f%%  %.2f x %.2f um (%d sites x %d rows), %.2f%%, width to height %.3f" \
          $utilization_target $width $height $sites $rows $outline_util [expr {$width / $height}]]
puts [format "die with the present margins  %.2f x %.2f um" $die_width $die_height]

# ================================================================
# Verdict
# ================================================================
set window 0.5
set low  [expr {$utilization_target - $window}]
set high [expr {$utilization_target + $window}]
set figures [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), window %.1f to %.1f%%" \
                 $utilization $cell_area $macro_area $core_area $low $high]
if {$utilization < $low || $utilization > $high} {
    puts "FAIL utilization: $figures"
    exit 1
}
puts "PASS utilization: $figures"
