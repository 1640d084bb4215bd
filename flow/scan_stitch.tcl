# ----------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------

# execute_dft_plan can neither use the RTL's scan ports nor keep chain 7
# alone on hclk, so the chains are stitched here on the database.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The clock port behind a clock pin, through buffers, inverters and
# clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain may end only on a flop whose output feeds no flop's data pin
# and no port, so that no synchronizer's first stage drives scan_out.
proc may_end_chain {inst} {
    set net [[$inst findITerm Q] getNet]
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "D"} { return 0 }
    }
    return 1
}

# Serpentine order of a list of {x y inst} in bands of the given height,
# from north to south.
proc serpentine {items band} {
    set ordered {}
    set bands {}
    foreach item $items {
        dict lappend bands [expr {-([lindex $item 1] / $band)}] $item
    }
    set flip 0
    foreach key [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {$flip} { set row [lreverse $row] }
        lappend ordered {*}$row
        set flip [expr {!$flip}]
    }
    return $ordered
}

# ================================================================
# Scan flops by clock
# ================================================================
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_clock_chains $clock]} {
        error "scan flop [$inst getName] is clocked by '$clock', which has no chain"
    }
    dict lappend domains $clock [list {*}[centre $inst] $inst]
}

# ================================================================
# Chains
# ================================================================
set chains {}
set chain_clocks {}
set chain 0
dict for {clock count} $scan_clock_chains {
    set flops [dict get $domains $clock]

    # Tails nearest the scan outputs, taken out before the split
    set tails {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [pin_centre "scan_out\[[expr {$chain + $index}]\]"] pin_x pin_y
        set best -1
        set best_distance 0
        set position 0
        foreach item $flops {
            lassign $item x y inst
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {($best < 0 || $distance < $best_distance) && [may_end_chain $inst]} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        if {$best < 0} { error "no flop on $clock can end a chain" }
        lappend tails [lindex $flops $best]
        set flops [lreplace $flops $best $best]
    }

    # Equal parts in strips from west to east
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        set part  [serpentine [lrange $flops $first $last] [expr {50 * $dbu}]]
        lappend part [lindex $tails $index]
        lappend chains $part
        lappend chain_clocks $clock
    }
    incr chain $count
}
if {[llength $chains] != $scan_chains} { error "stitched [llength $chains] chains, not $scan_chains" }

# ================================================================
# Connections
# ================================================================
set enable [net_of_port $scan_enable_port]
for {set index 0} {$index < $scan_chains} {incr index} {
    set previous [net_of_port "scan_in\[$index\]"]
    foreach item [lindex $chains $index] {
        set inst [lindex $item 2]
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties the scan output low. The tie is released and the
    # port joins the tail flop's output.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
    $port connect $previous
    puts [format "scan chain %d on %-4s %5d flops" $index [lindex $chain_clocks $index] [llength [lindex $chains $index]]]
}
