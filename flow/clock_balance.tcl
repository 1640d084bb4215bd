# ----------------------------------------------------------------
# clock_balance.tcl  Clock buffer sizes from the routed clock wires
# ----------------------------------------------------------------

# Runs as a session of its own with the slow corner alone, since a pin's
# arrival in a session of several corners mixes them. Reads ROUTED and
# its slow SPEF, and writes to RESIZES one line "instance master" for
# each tree buffer to change. With BALANCE_GOAL 0 it only reports.
source flow/settings.tcl
foreach lib $corner_libs(slow) { read_liberty $lib }
read_db $::env(ROUTED)
sta::redirect_string_begin
read_spef $::env(SPEF)
set log [sta::redirect_string_end]
if {[regexp -line {^.*STA-165\d.*$} $log line]} { error "$::env(SPEF) does not fit the database: $line" }

set goal  $::env(BALANCE_GOAL)
set sizes $routed_clock_sizes
set block [ord::get_db_block]

# The flow's constraints, so that a move can be held to the setup
# slack. The mean of the early and late arrival is the nominal one.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

proc arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# ================================================================
# Tree
# ================================================================
# Each clk register's tree path, from its leaf buffer up to the root
proc tree_path {iterm} {
    set path {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
        if {$iterm eq "NULL"} break
        lappend path $inst
    }
    return $path
}

# Registers behind the decision loop's gate count without the lag that
# the tree gives them.
set sinks {}
set paths {}
set below {}
set offsets {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} continue
    set index [llength $sinks]
    lappend sinks $pin
    set path [tree_path [sta::sta_to_db_pin $pin]]
    lappend paths $path
    foreach inst $path { dict lappend below $inst $index }
    set offset 0.0
    foreach inst $path {
        foreach pattern $loop_gate_cells {
            if {[string match $pattern [$inst getName]]} { set offset $loop_clock_lag }
        }
    }
    lappend offsets $offset
}

proc sink_time {index} { expr {[arrival [lindex $::sinks $index]] - [lindex $::offsets $index]} }
proc times {} { lmap pin $::sinks offset $::offsets { expr {[arrival $pin] - $offset} } }

proc extremes {times} {
    set sorted [lsort -real $times]
    list [lindex $sorted 0] [lindex $sorted end]
}

# Squared excess over the band around the centre
proc excess {time centre half} {
    set distance [expr {abs($time - $centre) - $half}]
    expr {$distance > 0 ? $distance * $distance : 0.0}
}

# Output pin of a tree cell, and the driver of its input
proc output_pin {inst} {
    foreach name {X GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return [sta::find_pin [$inst getName]/$name] }
    }
}

proc parent_of {inst} {
    set iterm [$inst findITerm A]
    set driver [[$iterm getNet] getFirstOutput]
    expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}
}

# ================================================================
# Moves
# ================================================================
# A move sizes one tree buffer one step: up on the paths of the latest
# registers, down on those of the earliest. Each move is timed on the
# registers below the buffer's parent, and the move that most reduces
# their excess over the band is kept. SRAM branch buffers stay.
set resized {}
set tried   {}
set rounds  0
set count   12
set current [times]
lassign [extremes $current] low high
set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]

# The decision loop keeps its reserve, or its slack before the first
# move where that is less.
set loop_pins {}
foreach pattern [concat $loop_cycle_a_registers $loop_cycle_b_registers] {
    foreach cell [get_cells -quiet $pattern] {
        lappend loop_pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
    }
}
if {![llength $loop_pins]} { error "no decision loop register matches its patterns" }

proc loop_slack {} {
    tcl::mathfunc::min {*}[lmap pin $::loop_pins { get_property $pin slack_max }]
}
set loop_floor [expr {min($loop_reserve, [loop_slack])}]
puts [format "clock balance: decision loop slack %.3f ns at %d registers" [loop_slack] [llength $loop_pins]]
puts [format "clock balance: clk register spread %.4f ns (%.4f to %.4f) on %d registers" \
          [expr {$high - $low}] $low $high [llength $sinks]]

while {$goal > 0 && $high - $low > $goal && $rounds < 200} {
    incr rounds
    set centre [expr {($low + $high) / 2.0}]
    set half   [expr {$goal / 2.0}]
    set order  [lsort -real -indices $current]
    set late  {}
    set early {}
    foreach index [lrange $order end-[expr {$count - 1}] end] { foreach inst [lindex $paths $index] { dict set late $inst 1 } }
    foreach index [lrange $order 0 [expr {$count - 1}]] { foreach inst [lindex $paths $index] { dict set early $inst 1 } }

    set candidates {}
    foreach {group other step} [list $late $early 1 $early $late -1] {
        dict for {inst unused} $group {
            if {[dict exists $other $inst] || [string match sram_* [$inst getName]]} continue
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            set next  [expr {$index + $step}]
            if {$index < 0 || $next < 0 || $next >= [llength $sizes]} continue
            lappend candidates [list $inst [lindex $sizes $next]]
        }
    }

    set best ""
    set best_gain 0.0
    foreach candidate $candidates {
        lassign $candidate inst master
        if {[dict exists $tried $candidate]} continue
        set parent [parent_of $inst]
        if {$parent eq "NULL"} continue
        set old [[$inst getMaster] getName]
        replace_cell [$inst getName] $master
        set gain 0.0
        foreach index [dict get $below $parent] {
            set gain [expr {$gain + [excess [lindex $current $index] $centre $half] \
                                  - [excess [sink_time $index] $centre $half]}]
        }
        replace_cell [$inst getName] $old
        if {$gain > $best_gain} {
            set best_gain $gain
            set best $candidate
        }
    }
    if {$best eq ""} {
        puts "clock balance: no move reduces the excess"
        break
    }
    lassign $best inst master
    set old [[$inst getMaster] getName]
    replace_cell [$inst getName] $master
    set after [times]
    lassign [extremes $after] new_low new_high
    set before_cost 0.0
    set after_cost  0.0
    foreach time $current new $after {
        set before_cost [expr {$before_cost + [excess $time $centre $half]}]
        set after_cost  [expr {$after_cost + [excess $new $centre $half]}]
    }
    if {$after_cost >= $before_cost || [sta::worst_slack_cmd max] < $setup_floor || [loop_slack] < $loop_floor} {
        # The subtree's estimate leaves out the grandparent's load, so a
        # move that fails over the whole tree, or that costs the worst
        # setup slack or the loop's, is undone and not tried again.
        replace_cell [$inst getName] $old
        dict set tried $best 1
        continue
    }
    dict set resized [$inst getName] $master
    set current $after
    lassign [list $new_low $new_high] low high
    puts [format "  %-24s %-14s -> %-14s spread %.4f ns" [$inst getName] $old $master [expr {$high - $low}]]
}

puts [format "clock balance: clk register spread %.4f ns (%.4f to %.4f) after %d resized buffers, setup %.3f ns, loop %.3f ns" \
          [expr {$high - $low}] $low $high [dict size $resized] [sta::worst_slack_cmd max] [loop_slack]]

set handle [open $::env(RESIZES) w]
dict for {name master} $resized { puts $handle "$name $master" }
close $handle
