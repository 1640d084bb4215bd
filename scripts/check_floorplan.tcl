# ----------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------

source flow/settings.tcl
foreach {name variable} {PIN_ORDER_SOUTH pin_order_south PIN_ORDER_WEST pin_order_west} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
read_db $::env(PLACED)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name faults detail} {
    global failed
    if {[llength $faults]} {
        incr failed
        puts "FAIL $name: $detail"
        foreach fault [lrange $faults 0 9] { puts "     $fault" }
        if {[llength $faults] > 10} { puts "     and [expr {[llength $faults] - 10}] more" }
    } else {
        puts "PASS $name: $detail"
    }
}

proc microns {value} { expr {double($value) / $::dbu} }

proc read_order {file} {
    set names {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names $line
    }
    close $handle
    return $names
}

proc pass_through {inst} {
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
          [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

# Scan pins and ports reached from a net through buffers only.
proc scan_loads {net} {
    set pins {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend pins $inst
            } elseif {[pass_through $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    list $pins $ports
}

proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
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

# ================================================================
# Outline and utilization
# ================================================================
set die  [$block getDieArea]
set core [$block getCoreArea]
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE" && ![string match sg13g2_fill* [$master getName]] &&
              ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ratio       [expr {double([$die dx]) / [$die dy]}]

set faults {}
if {$utilization > $utilization_target} { lappend faults [format "%.2f%% exceeds %.1f%%" $utilization $utilization_target] }
verdict utilization $faults [format "cells %.0f um2, macros %.0f um2, core %.0f um2, %.2f%%" \
                                 $cell_area $macro_area $core_area $utilization]

set faults {}
if {abs($ratio - 1.5) > 0.01} { lappend faults [format "width to height %.3f" $ratio] }
verdict outline $faults [format "die %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]]]

# ================================================================
# Macros and keep-outs
# ================================================================
set faults {}
set halo [expr {round($macro_halo * $dbu)}]
set column_x {}
foreach x $macro_columns { lappend column_x [expr {round($x * $dbu)}] }
set columns {}
foreach inst $macros {
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    if {[[$inst getMaster] getName] ne $sram_master} { lappend faults "[$inst getName] is no $sram_master" }
    if {![$inst isFixed]} { lappend faults "[$inst getName] is not fixed" }
    if {$x in $column_x} {
        dict lappend columns $x [list $y $orient [$inst getName]]
    } elseif {$orient ne "R0"} {
        lappend faults "decision memory [$inst getName] is $orient, not R0"
    }
}
if {[dict size $columns] != 2} { lappend faults "macros stand in [dict size $columns] columns, not 2" }
dict for {x stack} $columns {
    set expected {R0 MX R0 MX R0 MX}
    set index 0
    if {[llength $stack] != 6} { lappend faults "column at [microns $x] um holds [llength $stack] macros" }
    foreach item [lsort -real -decreasing -index 0 $stack] {
        lassign $item y orient name
        if {$orient ne [lindex $expected $index]} { lappend faults "$name is $orient, not [lindex $expected $index]" }
        incr index
    }
}
if {[llength $macros] != 13} { lappend faults "[llength $macros] macros, not 13" }
verdict macros $faults "[llength $macros] macros, columns R0 over MX from the north, decision memory R0"

set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend faults "[$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}
verdict keep-outs $faults "no cell within $macro_halo um of a macro"

# ================================================================
# Pin sides
# ================================================================
set faults {}
set sides {}
foreach file [list $pin_order_south $pin_order_west] side {south west} {
    foreach name [read_order $file] {
        if {[dict exists $sides $name]} { lappend faults "$name is listed twice" }
        dict set sides $name $side
        set wanted west
        foreach pattern $south_ports { if {[string match $pattern $name]} { set wanted south } }
        if {$side ne $wanted} { lappend faults "$name is listed on the $side edge, not the $wanted edge" }
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $sides $name]} { lappend faults "$name is in no pin order"; continue }
    set box [$bterm getBBox]
    set side [dict get $sides $name]
    if {$side eq "south" && [$box yMin] != [$die yMin]} { lappend faults "$name is not on the south edge" }
    if {$side eq "west"  && [$box xMin] != [$die xMin]} { lappend faults "$name is not on the west edge" }
}
verdict "pin sides" $faults "south: $south_ports; west: the rest"

# ================================================================
# Scan chains
# ================================================================
set faults {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}
set expected_clocks {}
dict for {clock count} $scan_clock_chains {
    for {set index 0} {$index < $count} {incr index} { lappend expected_clocks $clock }
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend faults "scan_in\[$chain\] is not connected"; continue }
    set net [$port getNet]
    set length 0
    set clocks {}
    set end ""
    while 1 {
        lassign [scan_loads $net] pins ports
        if {[llength $pins] > 1} { lappend faults "chain $chain forks after $length flops"; break }
        if {[llength $pins] == 0} { set end $ports; break }
        set flop [lindex $pins 0]
        set name [$flop getName]
        if {[dict get $scan_flops $name]} { lappend faults "chain $chain meets $name twice"; break }
        dict set scan_flops $name 1
        dict set clocks [clock_source [$flop findITerm CLK]] 1
        incr length
        set tail $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {[llength $end] != 1 || [lindex $end 0] ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends on '[join $end]', not scan_out\[$chain\]"
    }
    if {[dict keys $clocks] ne [list [lindex $expected_clocks $chain]]} {
        lappend faults "chain $chain is clocked by [dict keys $clocks], not [lindex $expected_clocks $chain]"
    }
    if {$length} {
        foreach iterm [[[$tail findITerm Q] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "D"} {
                lappend faults "chain $chain ends on [$tail getName], which drives the flop [[$iterm getInst] getName]"
            }
        }
    }
    dict lappend lengths [lindex $expected_clocks $chain] $length
}
dict for {name seen} $scan_flops { if {!$seen} { lappend faults "$name is in no chain" } }
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        lappend faults "chains on $clock are not balanced: $counts"
    }
}
verdict "scan chains" $faults "$scan_chains chains, lengths $lengths"

# ================================================================
# Routing layers
# ================================================================
set faults {}
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
foreach range [list $route_layers $clock_layers] {
    lassign [split $range -] low high
    if {[[$tech findLayer $high] getRoutingLevel] > $top_signal} { lappend faults "routing range $range goes above Metal5" }
}
foreach bterm [$block getBTerms] {
    set signal [expr {[[$bterm getNet] getSigType] ni {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$signal && [$layer getRoutingLevel] > $top_signal} { lappend faults "pin [$bterm getName] on [$layer getName]" }
            if {!$signal && [$layer getName] ne $top_strap_layer} { lappend faults "supply pin [$bterm getName] on [$layer getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { lappend faults "[$net getName] has a wire on TopMetal2"; break }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {[[$shape getTechLayer] getName]}]] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal} { lappend faults "[$net getName] is routed on $layer" }
    }
}
verdict "routing layers" $faults "signals $route_layers, clocks $clock_layers, nothing on TopMetal2"

puts "floorplan check: [expr {$failed ? "$failed failed" : "passed"}]"
exit [expr {$failed ? 1 : 0}]
