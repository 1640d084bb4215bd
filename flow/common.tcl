# ----------------------------------------------------------------
# common.tcl  Loading and checks shared by the stage scripts
# ----------------------------------------------------------------

source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports
set_thread_count $thread_count

# ================================================================
# Loading
# ================================================================
proc read_corners {} {
    global corner_names corner_libs
    define_corners {*}$corner_names
    foreach corner $corner_names {
        foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
    }
}

proc load_checkpoint {name} {
    global build_dir platform_dir
    read_corners
    read_db $build_dir/$name.odb
    source $platform_dir/setRC.tcl
}

# ================================================================
# Constraints
# ================================================================
# Every name in the SDC must match an object: a warning of OpenSTA
# about an unmatched name stops the stage.
proc read_constraints {{sdc constraints/flow.sdc}} {
    sta::redirect_string_begin
    set failed [catch { read_sdc $sdc } message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} { error $message }
    set unmatched [regexp -all -line {^\[WARNING STA-(0363|0364|0365|0366|0367|0368|0369|0391|0471)\].*$} $log]
    if {$unmatched} { error "$sdc: $unmatched constraints match nothing" }
}

proc check_constrained {} {
    sta::redirect_string_begin
    set failed [catch { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops } message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} { error $message }
    if {[regexp {unconstrained endpoint|unclocked|combinational loop} $log]} {
        error "the design has unconstrained endpoints, unclocked registers or loops"
    }
}

# ================================================================
# Supplies
# ================================================================
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$}       -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
    global_connect
}

# ================================================================
# Physical checks
# ================================================================
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
            }
        }
    }
    if {$open} { error "$open supply pins are not on a supply net" }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} { puts "macro $name is not fixed"; incr faults }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { puts "macro $name is off the manufacturing grid"; incr faults }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"; incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "macro $name overlaps $other"; incr faults
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults} { error "$faults macro placement faults" }
}

# ================================================================
# Reports
# ================================================================
proc report_stage {stage} {
    global reports
    set file $reports/$stage.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 -corner slow > $file
    report_checks -path_delay min -group_path_count 3 -digits 3 -corner fast >> $file
    set summary [format "%-14s setup wns %8.3f tns %10.3f hold wns %8.3f" $stage \
                     [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min]]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} { set macro_area [expr {$macro_area + $size}]; continue }
        if {[$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + $size}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    append summary [format " cells %d cell_area %.0f utilization %.2f" $cells $area \
                        [expr {100.0 * ($area + $macro_area) / $core_area}]]
    puts $summary
    set handle [open $file a]
    puts $handle $summary
    close $handle
}

# ================================================================
# Routing resources
# ================================================================
proc set_routing {} {
    global route_layers clock_layers layer_adjustment
    set_routing_layers -signal $route_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
