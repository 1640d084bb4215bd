# ----------------------------------------------------------------
# route.tcl  Incremental routing and repair of the patched database
# ----------------------------------------------------------------

source flow/common.tcl
source flow/routing.tcl
set thread_count $::env(ECO_THREADS)
set_thread_count $thread_count
load_checkpoint 4_patch
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing

set block   [ord::get_db_block]
set prefix  $::env(ECO_PREFIX)
close_diode_gaps

set summary [open $build_dir/summary.txt a]

proc report {line} {
    puts $line
    puts $::summary $line
    flush $::summary
}

# ================================================================
# Nets of the patch
# ================================================================
# The patch was made in a session of its own, so the incremental router
# has to be told of its nets. Taking one pin of each off and back on left
# most new nets without a route guide, and the detailed router then left
# them open (197 nets in the first erasure trial). A net that has no wire
# is therefore made again, under its name and with its pins, once the
# incremental router is listening, as the resizer makes its own nets; a
# net that has wires keeps them until it is routed again below.
set handle [open $build_dir/4_patch.nets]
set patch_names [split [string trim [read $handle]] \n]
close $handle

global_route -start_incremental
set patch_nets {}
set remade 0
foreach name $patch_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "patched net $name is not in the database" }
    if {[$net getWire] ne "NULL" || [llength [$net getBTerms]]} {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        lappend patch_nets $net
        continue
    }
    set iterms [$net getITerms]
    set type [$net getSigType]
    foreach iterm $iterms { $iterm disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $type
    foreach iterm $iterms { $iterm connect $net }
    lappend patch_nets $net
    incr remade
}
puts "$remade patched nets made again for the incremental router"

# ================================================================
# Repair of the new cells
# ================================================================
# Every net that the patch did not touch, and every start cell off the
# patched nets, is kept as it is, so that repair sizes and buffers only
# the new logic.
set new_flops {}
set handle [open $build_dir/summary.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {new flop (\S+)} $line -> name]} { lappend new_flops [$block findInst $name] }
}
close $handle
# Start cells on those nets stay free too, since a buffer in front of a
# pin needs its cell free, so they may be resized and are counted.
set open_nets {}
foreach net $patch_nets { dict set open_nets $net 1 }
set new_insts {}
foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]] || $inst in $new_flops} { dict set new_insts $inst 1 }
}
foreach inst [$block getInsts] {
    set free [dict exists $new_insts $inst]
    foreach iterm [$inst getITerms] {
        if {[dict exists $open_nets [$iterm getNet]]} { set free 1; break }
    }
    if {!$free} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![dict exists $open_nets $net] && ![$net isSpecial]} { $net setDoNotTouch 1 }
}

set cells {}
foreach inst [$block getInsts] { dict set cells $inst [list [$inst getLocation] [[$inst getMaster] getName]] }
set pins {}
foreach net [$block getNets] { dict set pins $net [llength [$net getITerms]] }

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
place_diodes ${prefix}diode_

# Only the cells that the patch and repair added, and start cells that
# repair resized, may move.
set status {}
foreach inst [$block getInsts] {
    if {[dict exists $cells $inst] && ![dict exists $new_insts $inst] &&
        [lindex [dict get $cells $inst] 1] eq [[$inst getMaster] getName]} {
        dict set status $inst [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
detailed_placement
dict for {inst placement} $status { $inst setPlacementStatus $placement }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

set touched {}
foreach net $patch_nets { dict set touched $net 1 }
set added 0
set resized 0
set moved 0
foreach net [$block getNets] {
    if {![dict exists $pins $net] || [dict get $pins $net] != [llength [$net getITerms]]} { dict set touched $net 1 }
}
foreach inst [$block getInsts] {
    if {![dict exists $cells $inst]} {
        incr added
    } elseif {[dict get $cells $inst] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    } else {
        if {[lindex [dict get $cells $inst] 1] ne [[$inst getMaster] getName]} { incr resized }
        if {[lindex [dict get $cells $inst] 0] ne [$inst getLocation] && ![dict exists $new_insts $inst]} { incr moved }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set touched $net 1 }
    }
}
set rerouted 0
foreach net [dict keys $touched] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

check_guides

# ================================================================
# Detailed route and fill
# ================================================================
route_details
filler_placement $fillers
connect_supplies
check_placement -verbose
write_db $build_dir/5_2_route.odb

report [format "repair added  %6d cells" $added]
report [format "repair resized %5d cells, moved %d start cells" $resized $moved]
report [format "nets rerouted %6d" $rerouted]

# ================================================================
# Reports
# ================================================================
read_extraction $build_dir/5_2_route.odb
report_stage 5_2_route
set handle [open $reports/5_2_route.txt a]
foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
        puts $handle "\nworst $kind paths through new flops at $corner"
        sta::redirect_string_begin
        foreach inst $new_flops {
            report_checks -path_delay $delay -corner $corner -to [sta::find_pin [$inst getName]/D] -digits 3 -format end
            report_checks -path_delay $delay -corner $corner -from [sta::find_pin [$inst getName]/CLK] -digits 3 -format end
        }
        puts $handle [sta::redirect_string_end]
    }
}
close $handle
report [format "setup wns %.3f ns, hold wns %.3f ns after extraction" [worst_slack -max -corner slow] [worst_slack -min]]
close $summary
