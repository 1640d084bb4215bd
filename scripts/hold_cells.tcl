# ----------------------------------------------------------------
# hold_cells.tcl  Hold cells of a database sorted by cause
# ----------------------------------------------------------------

source flow/settings.tcl
set database $::env(ODB)

# ================================================================
# Loading
# ================================================================
# The cells are judged in the mode that the flow repairs in, so each
# one is found on the path that made the resizer insert it.
define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
}
read_db $database
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# ================================================================
# Netlist walks
# ================================================================
proc pass_through {inst} {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
          [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

# Whether the cell's fan-out, through buffers and delay cells, reaches
# a macro pin
proc reaches_macro {inst} {
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} { return 1 }
            if {[pass_through $load]} { lappend nets [[$load findITerm X] getNet] }
        }
    }
    return 0
}

# The pin that drives the cell, back through buffers and delay cells
proc source_pin {inst} {
    set net [[$inst findITerm A] getNet]
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        if {![pass_through [$driver getInst]]} { return [[$driver getMTerm] getName] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return port
}

# ================================================================
# Classes
# ================================================================
# The worst hold path through the cell at either corner names its
# cause. A cell on no timed path stays unclassified.
proc classify {inst} {
    if {[reaches_macro $inst]} { return sram }
    set ends [find_timing_paths -through [get_pins [$inst getName]/A] -path_delay min -group_path_count 1]
    if {![llength $ends]} { return unclassified }
    set end [lindex $ends 0]
    set start [[$end path] start_path]
    set launch_clock [lindex [split [$start tag] " "] 3]
    set capture_clock [get_name [$end target_clk]]
    set endpoint [get_full_name [$end pin]]
    set endpoint_pin [lindex [split $endpoint /] end]

    if {[[$start pin] is_top_level_port] || [[$end pin] is_top_level_port]} { return port }
    if {$launch_clock ne $capture_clock || ($endpoint_pin eq "D" && [string match *_sync.meta* $endpoint])} {
        return crossing
    }
    if {$endpoint_pin eq "SCD" && [source_pin $inst] eq "Q"} { return scan }
    if {$endpoint_pin eq "D"} { return functional }
    return other
}

# HOLD_LIST names a file that takes the class of every cell.
set classes {sram scan crossing port functional other unclassified}
foreach class $classes { dict set counts $class 0 }
set listing [expr {[info exists ::env(HOLD_LIST)] ? [open $::env(HOLD_LIST) w] : ""}]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set class [classify $inst]
    dict incr counts $class
    incr total
    if {$listing ne ""} { puts $listing "[$inst getName] $class" }
}
if {$listing ne ""} { close $listing }

# ================================================================
# Report
# ================================================================
puts "hold cells of $database"
set sum 0
foreach class $classes {
    puts [format "  %-14s %6d" $class [dict get $counts $class]]
    incr sum [dict get $counts $class]
}
puts [format "  %-14s %6d of %d hold instances" total $sum $total]

if {$sum != $total} { error "the classes hold $sum cells, not $total" }
if {[dict get $counts unclassified]} { error "[dict get $counts unclassified] hold cells are on no timed path" }
