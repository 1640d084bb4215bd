# ----------------------------------------------------------------
# cts.tcl  Clock tree, SRAM clock branch and post-tree repair
# ----------------------------------------------------------------

source flow/common.tcl
load_checkpoint 3_2_detail_place
read_constraints
set_dont_use $dont_use_cells
set_routing
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc new_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Buffers every step along a straight run, each driving the next.
proc buffer_run {net name from to} {
    global sram_branch_buffer sram_branch_step
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $sram_branch_step)))}]
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
        set net [new_buffer $sram_branch_buffer ${name}_$index $net $x $y]
    }
    return $net
}

# Rising clock arrival at the slow corner. The worst slack query brings
# the arrivals up to date first.
proc clock_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times clk slow]]
}

# ================================================================
# SRAM clock pins
# ================================================================
# The SRAM clock pins leave the register tree here and get a branch of
# their own after it, which arrives ahead of the register leaves.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm A_CLK]
    lappend sram_pins $iterm
    $iterm disconnect
}

# ================================================================
# Register tree
# ================================================================
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $leaf_size -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -balance_levels -apply_ndr none

# Leaves at the decision loop, the register file and the formatter drive
# at most six sinks, so that flops added by an ECO can join them. A
# larger leaf is split by a twin of its buffer on the same parent net.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    set small 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend sinks $iterm
        foreach unit $small_leaf_units {
            if {[string match $unit.* [[$iterm getInst] getName]]} { set small 1 }
        }
    }
    if {!$small || [llength $sinks] <= $small_leaf_size} continue
    set buffer [$driver getInst]
    set moved [lrange [lsort -integer -index 0 [lmap iterm $sinks {
        list [lindex [[$iterm getInst] getLocation] 0] $iterm}]] [expr {[llength $sinks] / 2}] end]
    set twin [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_twin]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    lassign [[[lindex $moved 0 1] getInst] getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    foreach item $moved {
        set iterm [lindex $item 1]
        $iterm disconnect
        $iterm connect $twin_net
    }
    incr split
}
puts "split $split leaves of more than $small_leaf_size sinks"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_latency [mean_clock_arrival clk slow]
set target [expr {$register_latency - $sram_clock_lead}]
puts [format "register latency %.3f ns, SRAM clock target %.3f ns" $register_latency $target]

# ================================================================
# SRAM clock branch
# ================================================================
# A trunk runs north along the corridor from the clock pin. At each
# channel height a run goes out to the pair of SRAMs facing the channel,
# and one more reaches the decision memory at the north end.
set clock_port [$block findBTerm clk]
set port_box   [$clock_port getBBox]
set trunk_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_y    [expr {[$port_box yMax] / double($dbu) + 15.0}]

set endpoints {}
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[[$iterm getInst] getOrient] eq "MX"} {
        set y [expr {round($y + $macro_channel / 2.0)}]
    } else {
        set y [expr {round($y - $macro_channel / 2.0)}]
    }
    dict lappend endpoints [list $x $y] $iterm
}

set trunk [new_buffer $clock_root_buffer sram_clock_root [$clock_port getNet] $trunk_x $trunk_y]
set height $trunk_y
set taps {}
dict for {point pins} $endpoints { dict lappend taps [lindex $point 1] $point }
set branch 0
foreach y [lsort -real [dict keys $taps]] {
    set trunk [buffer_run $trunk sram_clock_trunk_$branch [list $trunk_x $height] [list $trunk_x $y]]
    set height $y
    foreach point [dict get $taps $y] {
        set net [buffer_run $trunk sram_clock_branch_$branch [list $trunk_x $y] $point]
        foreach iterm [dict get $endpoints $point] { $iterm connect $net }
        dict set branch_nets $point $net
        incr branch
    }
}
detailed_placement

# Runs that arrive early are padded with delay cells at their ends.
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set padded 0
    dict for {point net} $branch_nets {
        set iterm [lindex [dict get $endpoints $point] 0]
        set arrival [clock_arrival $iterm]
        if {$arrival < $target - 0.1} {
            incr padded
            insert_buffer -buffer_cell $sram_delay_cell -net [$net getName] \
                -buffer_name sram_clock_delay_${round}_$padded
        }
    }
    if {!$padded} break
    detailed_placement
}
estimate_parasitics -placement
foreach iterm $sram_pins {
    puts [format "SRAM clock %-40s %.3f ns, %.3f ns ahead of the registers" [[$iterm getInst] getName] \
              [clock_arrival $iterm] [expr {$register_latency - [clock_arrival $iterm]}]]
}

# ================================================================
# Post-tree repair
# ================================================================
# Port budgets follow the tree, so the SDC is read again now that it
# has been built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies

check_placement -verbose
check_constrained
check_supplies
report_clock_skew
report_stage 4_cts
write_db $build_dir/4_cts.odb
