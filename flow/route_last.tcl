# ----------------------------------------------------------------
# route_last.tcl  Last limit violations on the routed wires
# ----------------------------------------------------------------

# Routing the repaired nets again can lengthen a net beyond what its
# driver may load: in R15 two scan flops drove 0.31 and 0.37 pF of
# detoured wire against their limit of 0.30 pF. This stage reads the
# extraction of 5_2_route, and each driver still over its Liberty
# capacitance or slew limit at the slow corner gets a buffer beside it.
# Every other cell is locked, and only the nets of the new buffers are
# routed again. The base flow and each ECO run it last, before the final
# database. LAST_PREFIX names the new buffers, so that a later revision
# adds its own.
source flow/common.tcl
source flow/routing.tcl
if {[info exists ::env(ECO_THREADS)]} { set thread_count $::env(ECO_THREADS) }
set_thread_count $thread_count
load_checkpoint 5_2_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing

set block  [ord::get_db_block]
set prefix [expr {[info exists ::env(LAST_PREFIX)] ? $::env(LAST_PREFIX) : "last_buffer_"}]
set diode_prefix [expr {[info exists ::env(LAST_PREFIX)] ? "$::env(LAST_PREFIX)diode_" : "sram_diode_"}]
read_extraction $build_dir/5_2_route.odb

# ================================================================
# Drivers over a limit
# ================================================================
# A capacitance violation names the driver, a slew violation a pin on
# the net. Clock nets are left to the clock balance below and to the
# sign-off check.
proc limit_drivers {} {
    set drivers {}
    foreach iterm [concat [violators -max_capacitance] [violators -max_slew]] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { dict set drivers $driver 1 }
    }
    dict keys $drivers
}

set drivers [limit_drivers]
puts "[llength $drivers] drivers over a limit on the routed wires"
set pin_buffers 0
if {[llength $drivers]} {
    remove_fillers
    set status {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set status $inst PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    set touched {}
    foreach driver $drivers {
        set net [$driver getNet]
        set loads [lmap load [$net getITerms] { if {[$load isOutputSignal]} continue; set load }]
        buffer_loads $net $loads {*}[pin_point $driver] $prefix
        puts "buffer $prefix$pin_buffers beside [[$driver getInst] getName]/[[$driver getMTerm] getName] for [llength $loads] loads"
        dict set touched $net 1
        dict set touched [$block findNet $prefix${pin_buffers}_net] 1
    }
    foreach net [place_diodes $diode_prefix] { dict set touched $net 1 }
    detailed_placement
    dict for {inst placement} $status { $inst setPlacementStatus $placement }
    foreach net [dict keys $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_last.rpt
    check_guides
    route_details
    filler_placement $fillers
    connect_supplies
    check_placement -verbose
    write_db $build_dir/5_route.odb
    read_extraction $build_dir/5_route.odb
} else {
    write_db $build_dir/5_route.odb
}

# ================================================================
# Clock balance on the routed wires
# ================================================================
# The routed clock wires spread the registers more than the tree stage's
# estimate (the grade's 0.158 ns became 0.497 ns in R24), and the skew
# left setup paths short. Tree buffers are sized again on the extracted
# slow corner by a session of its own, each resized buffer is legalized
# with every other cell locked, and only its nets are routed again. The
# tree's structure and its cells' names stay. An ECO, which names its
# buffers with LAST_PREFIX, keeps the tree as it is.
proc clock_balance {goal resizes} {
    global build_dir
    set ::env(ROUTED)       $build_dir/5_route.odb
    set ::env(SPEF)         $build_dir/5_route_slow.spef
    set ::env(BALANCE_GOAL) $goal
    set ::env(RESIZES)      $resizes
    set log [file rootname $resizes].log
    exec openroad -exit -no_init -threads 1 flow/clock_balance.tcl > $log 2>@ stderr
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
        if {[string match "clock balance*" $line] || [string match "  *" $line]} { puts $line }
    }
    close $handle
}

set clock_resizes 0
if {![info exists ::env(LAST_PREFIX)]} {
    set resizes $reports/clock_balance.txt
    clock_balance $routed_clock_goal $resizes
    set handle [open $resizes]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    if {[llength $lines]} {
        remove_fillers
        set status {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                dict set status $inst PLACED
                $inst setPlacementStatus LOCKED
            }
        }
        global_route -start_incremental
        set touched {}
        foreach line $lines {
            lassign $line name master
            set inst [$block findInst $name]
            replace_cell $name $master
            $inst setPlacementStatus PLACED
            foreach pin {A X} { dict set touched [[$inst findITerm $pin] getNet] 1 }
            incr clock_resizes
        }
        detailed_placement
        dict for {inst placement} $status { $inst setPlacementStatus $placement }
        foreach net [dict keys $touched] {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental -congestion_report_file $reports/congestion_clock.rpt
        check_guides
        route_details
        filler_placement $fillers
        connect_supplies
        check_placement -verbose
        write_db $build_dir/5_route.odb
        read_extraction $build_dir/5_route.odb
        clock_balance 0 $reports/clock_balance_after.txt
    }
    puts "$clock_resizes clock buffers resized on the routed wires"
}

# ================================================================
# Setup repair on the routed wires
# ================================================================
# Each endpoint that the extracted wires leave short gets a buffer on the
# net of its worst path with the slowest transition, and only the buffered
# nets are routed again. Where some loads of that net have 0.1 ns of
# setup slack or more, the buffer takes those, so the short paths see
# less load and no extra stage; otherwise it takes every load and the
# weak driver drives the buffer alone. The kit has a single size of many
# gates, so sizing alone left such a path short (R23). Repair and routing
# repeat up to three times while a path is short.
proc slow_driver {endpoint} {
    sta::redirect_string_begin
    report_checks -path_delay max -to $endpoint -fields {fanout cap slew} -digits 4 -corner slow
    set text [sta::redirect_string_end]
    set driver NULL
    set slowest 0.0
    foreach {line slew name} [regexp -all -inline -line \
            {^\s+\d+\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[\^v]\s+(\S+)\s+\(sg13g2_\w+\)$} $text] {
        if {$slew <= $slowest} continue
        regexp {^(.*)/([^/]+)$} $name -> instance pin
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $instance]]
        if {$inst eq "NULL"} continue
        set driver [$inst findITerm $pin]
        set slowest $slew
    }
    return $driver
}

set setup_buffers 0
for {set round 0} {$round < 3 && [sta::worst_slack_cmd max] < 0} {incr round} {
    # A report frees the paths that find_timing_paths returned, so the
    # endpoints are taken first.
    set endpoints [lmap path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        get_property $path endpoint
    }]
    set drivers {}
    foreach endpoint $endpoints {
        set driver [slow_driver $endpoint]
        if {$driver ne "NULL"} { dict set drivers $driver 1 }
    }
    remove_fillers
    set status {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set status $inst PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    set touched {}
    foreach driver [dict keys $drivers] {
        set net [$driver getNet]
        set loads [lmap load [$net getITerms] { if {[$load isOutputSignal]} continue; set load }]
        set slack_loads [lmap load $loads {
            set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
            if {[get_property $pin slack_max] < 0.1} continue
            set load
        }]
        if {[llength $slack_loads]} { set loads $slack_loads }
        buffer_loads $net $loads {*}[pin_point $driver] $prefix
        puts "setup buffer $prefix$pin_buffers beside [[$driver getInst] getName]/[[$driver getMTerm] getName] for [llength $loads] loads"
        incr setup_buffers
        dict set touched $net 1
        dict set touched [$block findNet $prefix${pin_buffers}_net] 1
    }
    foreach net [place_diodes $diode_prefix] { dict set touched $net 1 }
    detailed_placement
    dict for {inst placement} $status { $inst setPlacementStatus $placement }
    foreach net [dict keys $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $reports/congestion_setup.rpt
    check_guides
    route_details
    filler_placement $fillers
    connect_supplies
    check_placement -verbose
    write_db $build_dir/5_route.odb
    read_extraction $build_dir/5_route.odb
    puts [format "setup repair round %d: %d setup buffers in all, setup %.3f ns" $round $setup_buffers [sta::worst_slack_cmd max]]
}
puts "$pin_buffers buffers added after routing"

# ================================================================
# Reports
# ================================================================
report_stage 5_route
set left [limit_drivers]
puts "[llength $left] drivers still over a limit"

# Hold cells whose fan-out reaches an SRAM pin, through further buffers
proc reaches_sram {inst} {
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} { return 1 }
            if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return 0
}

set hold_cells 0
set sram_hold_cells 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr hold_cells
    if {[reaches_sram $inst]} { incr sram_hold_cells }
}
set handle [open $reports/5_route.txt a]
foreach line [list "buffers added after routing $pin_buffers, drivers still over a limit [llength $left]" \
                   "hold cells $hold_cells, of which $sram_hold_cells reach an SRAM pin" \
                   "setup buffers added on the routed wires $setup_buffers" \
                   "clock buffers resized on the routed wires $clock_resizes"] {
    puts $line
    puts $handle $line
}
close $handle
