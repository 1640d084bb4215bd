# ----------------------------------------------------------------
# route_repair.tcl  Repair on extracted routes and routing again
# ----------------------------------------------------------------

# The router's detours load some long nets beyond their global routes,
# so repair runs once more on the extracted corners. A session of its
# own reads the extraction, since the resizer refuses parasitics from a
# file once it has estimated them from the global routes.
source flow/common.tcl
source flow/routing.tcl
load_checkpoint 5_1_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])} }
read_extraction $build_dir/5_1_route.odb
report_stage 5_2_extracted

# ================================================================
# Repair
# ================================================================
# Every net whose pins change, and every net of a cell that repair
# adds, resizes or moves, loses its wires and is routed again.
remove_fillers
set cells {}
foreach inst [$block getInsts] { dict set cells $inst [list [$inst getLocation] [[$inst getMaster] getName]] }
set pins {}
foreach net [$block getNets] { dict set pins $net [llength [$net getITerms]] }

# Nets that repair adds here have no parasitics until they are routed,
# and would be sized as if they had no wire, so the two weakest buffers
# stay out of this repair, and the delay cells serve hold repair alone.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2}
set delay_cells  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat $weak_buffers $delay_cells]
global_route -start_incremental
# Buffers at SRAM pins and overloaded drivers:
# the resizer places its buffers on estimates that miss the detours of
# the channels. A net that breaks a slew limit at SRAM inputs gets a
# buffer in each channel that it reaches, amid the SRAM pins that face
# the channel, and one beside a weak driver, which would otherwise drive
# the wire to every channel. A driver over its load limit gets a buffer
# beside it.
# SRAM inputs are taken from 0.45 ns at slow, three quarters of their
# limit, SRAM outputs from 55 fF of their 64 fF and other drivers from
# 0.27 pF, since the nets are routed again after this.
set pin_buffers 0
set slow_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > 0.45} { dict set slow_nets [$iterm getNet] 1 }
    }
}
foreach net [dict keys $slow_nets] {
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
        set sram [$iterm getInst]
        set side [expr {[$sram getOrient] eq "MX" ? 1 : -1}]
        set channel [expr {[lindex [pin_point $iterm] 1] + $side * round($macro_channel * $dbu / 2)}]
        dict lappend groups [list [[$sram getBBox] xMin] $channel] $iterm
    }
    dict for {key iterms} $groups {
        buffer_loads $net $iterms [mean [lmap iterm $iterms {lindex [pin_point $iterm] 0}]] [lindex $key 1]
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {_1$|^sg13g2_sdf} [[[$driver getInst] getMaster] getName]]} {
        set loads [lmap load [$net getITerms] { if {[$load isOutputSignal]} continue; set load }]
        buffer_loads $net $loads {*}[pin_point $driver]
    }
}
set heavy {}
set_max_capacitance 0.055 [current_design]
foreach iterm [violators -max_capacitance] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend heavy $iterm }
}
set_max_capacitance 0.27 [current_design]
foreach iterm [violators -max_capacitance] {
    if {[regexp {_1$|^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]]} { lappend heavy $iterm }
}
set_max_capacitance 10.0 [current_design]
foreach iterm $heavy {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set loads [lmap load [$net getITerms] { if {[$load isOutputSignal]} continue; set load }]
    buffer_loads $net $loads {*}[pin_point $iterm]
}
puts "$pin_buffers buffers at SRAM pins and overloaded drivers"

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
place_diodes
detailed_placement

set touched {}
foreach net [$block getNets] {
    if {![dict exists $pins $net] || [dict get $pins $net] != [llength [$net getITerms]]} { dict set touched $net 1 }
}
foreach inst [$block getInsts] {
    if {[dict exists $cells $inst] && [dict get $cells $inst] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set touched $net 1 }
    }
}
foreach net [dict keys $touched] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "[dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_extracted.rpt

# ================================================================
# Detailed route and fill
# ================================================================
route_details
filler_placement $fillers
connect_supplies
check_placement -verbose
check_diodes
write_db $build_dir/5_2_route.odb

# The stage's timing is reported by the next one, which reads the
# extraction of these wires.
