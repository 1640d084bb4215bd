# ----------------------------------------------------------------
# detail_place.tcl  Repair at the slow corner and legal placement
# ----------------------------------------------------------------

source flow/common.tcl
load_checkpoint 3_1_global_place
read_constraints
set_dont_use $dont_use_cells
set_routing
estimate_parasitics -placement

# ================================================================
# Port buffers and electrical repair
# ================================================================
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design

# ================================================================
# Core reset tree
# ================================================================
# Placement repair buffers the synchronized reset as an uneven tree
# with sinks on every level. A grade may rebuild it like a clock tree:
# the sinks are split by location into groups of at most
# reset_tree_fanout, each group is driven by a buffer at its centre, and
# so on up to one root buffer beside the driver.
proc split_groups {items count} {
    if {$count <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set first [expr {$count / 2}]
    set size  [expr {($first * [llength $items] + $count - 1) / $count}]
    concat [split_groups [lrange $items 0 [expr {$size - 1}]] $first] \
           [split_groups [lrange $items $size end] [expr {$count - $first}]]
}

# Sinks, buffers, deepest sink and largest fanout below the driver
proc reset_tree_cone {} {
    global reset_tree_net
    set root [[ord::get_db_block] findNet $reset_tree_net]
    if {$root eq "NULL"} { error "no reset net $reset_tree_net" }
    set sinks {}
    set buffers {}
    set depth 0
    set fanout 0
    set nets [list $root 0]
    while {[llength $nets]} {
        set nets [lassign $nets net level]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        set fanout [expr {max($fanout, [llength $loads])}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet] [expr {$level + 1}]
            } else {
                lappend sinks $iterm
                set depth [expr {max($depth, $level)}]
            }
        }
    }
    list $sinks $buffers $depth $fanout
}

proc build_reset_tree {} {
    global reset_tree_net reset_tree_fanout reset_tree_buffers
    set block [ord::get_db_block]
    set root [$block findNet $reset_tree_net]
    lassign [reset_tree_cone] sinks buffers

    # Old buffers out
    set old_nets [lmap inst $buffers { [$inst findITerm X] getNet }]
    foreach iterm $sinks { $iterm disconnect }
    foreach inst $buffers { odb::dbInst_destroy $inst }
    foreach net $old_nets { odb::dbNet_destroy $net }

    # Levels from the sinks up
    set items [lmap iterm $sinks { lassign [$iterm getAvgXY] found x y; list $x $y $iterm }]
    set level 0
    while {[llength $items] > 1} {
        set count  [expr {([llength $items] + $reset_tree_fanout - 1) / $reset_tree_fanout}]
        set cell   [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers] - 1)}]]
        set master [[ord::get_db] findMaster $cell]
        set next {}
        set index 0
        foreach group [split_groups $items $count] {
            set name "reset_tree_${level}_$index"
            set inst [odb::dbInst_create $block $master $name]
            set net  [odb::dbNet_create $block ${name}_net]
            [$inst findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach item $group {
                lassign $item x y iterm
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            if {[llength $items] <= $reset_tree_fanout} {
                lassign [[$root getFirstOutput] getAvgXY] found x y
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend next [list $x $y [$inst findITerm A]]
            incr index
        }
        set items $next
        incr level
    }
    [lindex $items 0 2] connect $root
    puts "reset tree     [llength $buffers] buffers replaced by a tree of $level levels over [llength $sinks] sinks"
}

if {$reset_tree_net ne ""} { build_reset_tree }

# ================================================================
# Flop loads
# ================================================================
# Output load of every size-1 flop, pin and estimated wire, in fF
proc flop_loads {} {
    set scene [sta::find_scene slow]
    set loads {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || ![string match *_1 [$master getName]]} continue
        set output [$inst findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [sta::find_net [[$output getNet] getName]]
        lappend loads [list [expr {[$net capacitance $scene max] * 1e15}] $inst]
    }
    return $loads
}

# The dont_use list bars the size-2 scan flops, so a flop over the limit
# hands its whole net to a buffer at its output pin instead.
proc buffer_flop_loads {} {
    global flop_load_limit_ff flop_load_buffer
    estimate_parasitics -placement
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach item [flop_loads] {
        lassign $item load inst
        if {$load <= $flop_load_limit_ff} continue
        set output [$inst findITerm Q]
        lassign [$output getAvgXY] found x y
        insert_buffer -buffer_cell $flop_load_buffer -net [sta::find_net [[$output getNet] getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name flop_load -net_name flop_load_net
        incr count
    }
    return $count
}

set flop_loads_buffered 0
if {$flop_load_limit_ff ne ""} {
    incr flop_loads_buffered [buffer_flop_loads]
}
detailed_placement

# ================================================================
# Setup repair
# ================================================================
# Buffering moves of repair_timing string rebuffer cells in series on
# side paths and then fail on them. Such chains are taken out again and
# the later rounds resize and swap only.
proc remove_buffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            lappend names [$inst getName] [[$driver getInst] getName]
        }
    }
    set names [lsort -unique $names]
    puts "removing [llength $names] chained rebuffer cells"
    if {[llength $names]} { remove_buffers {*}$names }
}

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering
detailed_placement
optimize_mirroring

# Setup repair can raise slews over a grade's bound and give a flop its
# heavy net back, so both are repaired once more. Legalization of the new
# buffers can in turn lengthen a flop's net just over the limit, hence
# the few rounds.
if {$data_slew_limit ne ""} {
    estimate_parasitics -placement
    repair_design
    detailed_placement
}
if {$flop_load_limit_ff ne ""} {
    for {set round 0} {$round < 3} {incr round} {
        set count [buffer_flop_loads]
        if {!$count} break
        incr flop_loads_buffered $count
        detailed_placement
    }
}

# ================================================================
# Checks
# ================================================================
check_placement -verbose
connect_supplies
estimate_parasitics -placement
check_constrained
check_supplies
check_macros

report_stage 3_2_detail_place

# Flop loads, slews and reset tree of a speed grade
proc report_line {text} {
    global reports
    puts $text
    set handle [open $reports/3_2_detail_place.txt a]
    puts $handle $text
    close $handle
}

if {$flop_load_limit_ff ne ""} {
    set largest [lindex [lsort -real -decreasing -index 0 [flop_loads]] 0 0]
    report_line [format "flop loads     %d size-1 flops over %.0f fF buffered, largest remaining load %.1f fF" \
                     $flop_loads_buffered $flop_load_limit_ff $largest]
}
if {$data_slew_limit ne ""} {
    report_check_types -max_slew -violators >> $reports/3_2_detail_place.txt
}
if {$reset_tree_net ne ""} {
    lassign [reset_tree_cone] sinks buffers depth fanout
    report_line [format "reset tree     %d sinks, %d buffers, depth %d, largest fanout %d" \
                     [llength $sinks] [llength $buffers] $depth $fanout]
    set reset [get_nets $reset_tree_net]
    report_checks -path_delay max -through $reset -corner slow -format end >> $reports/3_2_detail_place.txt
    report_checks -path_delay min -through $reset -corner fast -format end >> $reports/3_2_detail_place.txt
}

write_db $build_dir/3_2_detail_place.odb
