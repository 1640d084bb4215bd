# ----------------------------------------------------------------
# patch.tcl  Functional patch of the start database
# ----------------------------------------------------------------

source flow/common.tcl
source eco/netlist.tcl
set_thread_count $::env(ECO_THREADS)
read_corners
read_db $::env(ECO_START)/6_final.odb
source $platform_dir/setRC.tcl

set prefix  $::env(ECO_PREFIX)
set block   [ord::get_db_block]
set start_count [llength [$block getInsts]]
set dbu     [$block getDbUnitsPerMicron]
set summary [open $build_dir/summary.txt w]

# Database names escape the brackets inside a name.
proc odb_name {name} { string map {[ \\[ ] \\]} $name }
proc plain_name {name} { string map {\\ ""} $name }

set started [clock seconds]
proc report {line} {
    puts "[expr {[clock seconds] - $::started}] s: $line"
    puts $::summary $line
    flush $::summary
}

# ================================================================
# Changed endpoints
# ================================================================
# The start revision's synthesis and the new one are compared endpoint
# by endpoint, with registers, macro pins and ports as the anchors.
signature::read_functions
set old_netlist [signature::read_netlist $::env(ECO_START)/1_synth.v]
set new_netlist [signature::read_netlist $build_dir/1_synth.v]
set old_ends [signature::endpoints $old_netlist]
set new_ends [signature::endpoints $new_netlist]
set old_registers [signature::registers $old_netlist]
set new_registers [signature::registers $new_netlist]

set changed {}
dict for {key net} $new_ends {
    set value [signature::of_net $new_netlist $net new_memo]
    if {[dict exists $old_ends $key] && [signature::of_net $old_netlist [dict get $old_ends $key] old_memo] eq $value} continue
    dict set changed $key $net
}
set added_registers   [lmap key [dict keys $new_registers] { if {[dict exists $old_registers $key]} continue; set key }]
set removed_registers [lmap key [dict keys $old_registers] { if {[dict exists $new_registers $key]} continue; set key }]
foreach key [dict keys $new_registers] {
    if {[dict exists $old_registers $key] && [lindex [dict get $old_registers $key] 1] ne [lindex [dict get $new_registers $key] 1]} {
        error "register $key changes its clock, which an ECO on the frozen tree cannot do"
    }
}
report [format "endpoints %d, changed %d; registers added %d, removed %d" \
            [dict size $new_ends] [dict size $changed] [llength $added_registers] [llength $removed_registers]]

# ================================================================
# Start database
# ================================================================
# Layout instances by register key, clock gate and macro name, and the
# signature of every signal net.
set layout_registers {}
set layout_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        regsub {_clone_\d+$} [plain_name [$inst getName]] {} name
        dict lappend layout_gates $name $inst
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        set key [signature::register_key [plain_name [$inst getName]]]
        if {[dict exists $layout_registers $key]} { error "two registers of the database have the key $key" }
        dict set layout_registers $key $inst
    }
}

proc driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { set box [$driver getBBox] } else {
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm eq ""} { return {} }
        set box [$bterm getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc layout_signature {net} {
    global layout_memo
    if {[info exists layout_memo($net)]} { return $layout_memo($net) }
    set key ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            set key "R:[signature::register_key [plain_name [$inst getName]]]"
        } elseif {[signature::combinational $master]} {
            set inputs {}
            set support 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
                set source [$iterm getNet]
                lassign [expr {$source eq "NULL" ? {0 0} : [layout_signature $source]}] value part
                lappend inputs [[$iterm getMTerm] getName] $value
                set support [expr {$support | $part}]
            }
            return [set layout_memo($net) [list [signature::evaluate $master $pin $inputs] $support]]
        } elseif {[[$inst getMaster] isBlock]} {
            set key "M:[plain_name [$inst getName]]/$pin"
        } else {
            set key "C:[plain_name [$inst getName]]/$pin"
        }
    } else {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set key "P:[$bterm getName]" }
        }
    }
    if {$key eq ""} { return [set layout_memo($net) {0 0}] }
    set layout_memo($net) [list [signature::point $key] [signature::support $key]]
}

# Endpoint pins of the database for an endpoint key. A clock gate
# brings its clones.
proc layout_pins {key} {
    global block layout_registers
    regexp {^(.):(.*)/([^/]+)$} $key -> kind name pin
    switch $kind {
        R {
            if {![dict exists $layout_registers $name]} { return {} }
            return [list [[dict get $layout_registers $name] findITerm $pin]]
        }
        G {
            if {![dict exists $::layout_gates $name]} { return {} }
            return [lmap inst [dict get $::layout_gates $name] { $inst findITerm $pin }]
        }
        M { return [list [[$block findInst [odb_name $name]] findITerm $pin]] }
    }
    return {}
}

proc port_key {key} { string range $key 2 end }

# Endpoints at which the database does not compute what a synthesis
# netlist does
proc differing {netlist ends memo} {
    global block
    upvar 1 $memo known
    set faults 0
    dict for {key net} $ends {
        set expected [signature::of_net $netlist $net known]
        if {[string match P:* $key]} {
            set bterm [$block findBTerm [port_key $key]]
            set nets [expr {$bterm eq "NULL" ? {} : [list [$bterm getNet]]}]
        } else {
            set nets [lmap iterm [layout_pins $key] { $iterm getNet }]
        }
        if {![llength $nets]} { incr faults; puts "endpoint $key is not in the database"; continue }
        foreach net $nets {
            if {[layout_signature $net] ne $expected} {
                incr faults
                if {$faults <= 20} { puts "endpoint $key differs from the synthesis" }
            }
        }
    }
    return $faults
}

# The database must compute what the start synthesis does at every
# endpoint, or the comparison above would not hold for it.
set mismatches [differing $old_netlist $old_ends old_memo]
if {$mismatches} { error "$mismatches endpoints of the database differ from the start synthesis" }
report "start database matches its synthesis at [dict size $old_ends] endpoints"

# Distinct signatures of the database, for sharing
set sources {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set value [layout_signature $net]
    if {[signature::distinct $value]} { dict lappend sources $value $net }
}

# ================================================================
# New registers
# ================================================================
# New flops are the scan flop of the base, named as synthesis names
# them. Clock, scan input and scan enable follow their placement.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set new_flops {}
foreach key $added_registers {
    lassign [dict get $new_registers $key] cell clock
    set inst [odb::dbInst_create $block $scan_master [odb_name $cell]]
    set q_net [dict get [lindex [dict get $new_netlist cells $cell] 1] Q]
    set net [odb::dbNet_create $block [odb_name [signature::resolve $new_netlist $q_net]]]
    [$inst findITerm Q] connect $net
    dict set layout_registers $key $inst
    dict set new_flops $inst $clock
}

# ================================================================
# New cones
# ================================================================
# A net of the new synthesis is taken from the database where a net with
# its signature exists; otherwise its gate is copied and its inputs are
# found in turn. Inputs with several equal sources are decided once the
# new cells have a place.
set new_cells {}
set pending {}
set cell_count 0

proc realize {net} {
    global new_netlist new_memo realized sources block prefix new_cells pending cell_count layout_registers
    set net [signature::resolve $new_netlist $net]
    if {[info exists realized($net)]} { return $realized($net) }
    set value [signature::of_net $new_netlist $net new_memo]
    lassign $value pattern support
    if {$support == 0} { return [set realized($net) [list const [expr {$pattern != 0}]]] }

    lassign [dict get $new_netlist drivers $net] cell pin
    if {$cell ne "port"} { lassign [dict get $new_netlist cells $cell] master pins }
    if {$cell ne "port" && [signature::is_register $master]} {
        set inst [dict get $layout_registers [signature::register_key $cell]]
        if {[dict exists $::new_flops $inst] || ![dict exists $sources $value]} {
            return [set realized($net) [list net [[$inst findITerm $pin] getNet]]]
        }
    }
    if {[dict exists $sources $value]} {
        set choices [dict get $sources $value]
        if {[llength $choices] == 1} { return [set realized($net) [list net [lindex $choices 0]]] }
        return [set realized($net) [list choice $choices]]
    }
    if {$cell eq "port" || ![signature::combinational $master]} {
        error "net $net of the new synthesis has no source in the database"
    }

    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}[incr cell_count]]
    set output [odb::dbNet_create $block ${prefix}net_$cell_count]
    [$inst findITerm $pin] connect $output
    set realized($net) [list net $output]
    lappend new_cells $inst
    dict for {input source} $pins {
        if {[signature::output_pin $master $input]} continue
        lappend pending [$inst findITerm $input] [realize $source]
    }
    return $realized($net)
}

# Endpoint pins to connect, with the start net of each
set detached {}
set connections {}
dict for {key net} $changed {
    set source [realize $net]
    if {[string match P:* $key]} {
        lappend connections [list port [$block findBTerm [port_key $key]] $source]
        continue
    }
    set pins [layout_pins $key]
    if {![llength $pins]} { error "endpoint $key has no pin in the database" }
    foreach iterm $pins { lappend connections [list pin $iterm $source] }
}
foreach {iterm source} $pending { lappend connections [list pin $iterm $source] }
report "cones: [llength $new_cells] cells copied, [expr {[llength $pending] / 2}] of their inputs connected"
set masters {}
foreach inst $new_cells { dict incr masters [[$inst getMaster] getName] }
report "copied cells by master: $masters"

# ================================================================
# Connections
# ================================================================
# Sources that are one net are connected at once, so that placement
# sees them. Sources with several equal nets wait for the new cells'
# places, and constants get a tie cell of their own beside the pin, as
# in the base.
set touched {}
set tie_count 0

proc tie_net {value point} {
    global block prefix tie_count new_cells position movable
    lassign [expr {$value ? $::tie_high : $::tie_low}] master pin
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}tie_[incr tie_count]]
    set net [odb::dbNet_create $block ${prefix}tie_net_$tie_count]
    [$inst findITerm $pin] connect $net
    lappend new_cells $inst
    lappend movable $inst
    set position($inst) $point
    return $net
}

proc pin_place {kind pin} {
    global position
    if {$kind eq "port"} { return [driver_point [$pin getNet]] }
    if {[info exists position([$pin getInst])]} { return $position([$pin getInst]) }
    pin_point $pin
}

# Connects the pending connections whose source is of the given kind and
# keeps the others.
proc connect_kind {wanted} {
    global connections detached touched
    set waiting {}
    foreach connection $connections {
        lassign $connection kind pin source
        if {[lindex $source 0] ne $wanted} { lappend waiting $connection; continue }
        if {$wanted eq "const"} {
            set net [tie_net [lindex $source 1] [pin_place $kind $pin]]
        } else {
            set net [lindex $source 1]
        }
        set old [$pin getNet]
        if {$old ne "NULL"} {
            if {$old eq $net} continue
            lappend detached $old
            dict set touched [$old getName] 1
            $pin disconnect
        }
        $pin connect $net
        dict set touched [$net getName] 1
    }
    set connections $waiting
}

connect_kind net

# ================================================================
# Placement of new cells
# ================================================================
# Each new cell sits at the mean of the pins it connects to, found by
# repeated averaging with the database's pins fixed. Flops are then
# held near the clock leaf that they join.
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set movable [concat $new_cells [dict keys $new_flops]]
foreach inst $movable { set position($inst) {} }

# Points that pull a new cell: the driver of each input and the loads of
# its output, at the place of a new cell or the pin of a start cell. A
# flop counts only the loads of its output, so that it sits beside them.
# A long wire then falls on the path into the flop, which in these
# changes carries a register copy with most of the cycle to spare: with
# the flops beside their fan-in, the slicer's threshold copy sat 1.5 mm
# from its compare and the erasure trial missed setup by 1.15 ns.
proc point_of {iterm} {
    global position
    set inst [$iterm getInst]
    if {[info exists position($inst)]} { return $position($inst) }
    pin_point $iterm
}

proc neighbours {inst} {
    set points {}
    set iterms [$inst getITerms]
    if {[$inst findITerm SCD] ne "NULL"} { set iterms [list [$inst findITerm Q]] }
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load ne $iterm} { lappend points [point_of $load] }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} { lappend points [point_of $driver] } else { lappend points [driver_point $net] }
        }
    }
    lmap point $points { if {![llength $point]} continue; set point }
}

proc relax {rounds} {
    global movable position centre held
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $movable {
            if {[info exists held($inst)]} continue
            set points [neighbours $inst]
            if {![llength $points]} { continue }
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            set position($inst) [list $x $y]
        }
    }
    foreach inst $movable {
        if {![llength $position($inst)]} { set position($inst) $centre }
        set position($inst) [clear_of_macros $position($inst)]
    }
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A connection between two points is open when no macro lies in the box
# that they span. The routing layers over an SRAM carry only the grid's
# straps across its width, so a wire that must cross one lengthwise has
# no track for it.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# A point inside a macro goes to the nearest side that leads into the
# core and not into another macro, a row height beyond it.
proc clear_of_macros {point} {
    global macro_boxes core_box row_height
    lassign $point x y
    set step $row_height
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {!($x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1)} continue
        set best {}
        foreach candidate [list [list [expr {$mx0 - $step}] $y] [list [expr {$mx1 + $step}] $y] \
                                [list $x [expr {$my0 - $step}]] [list $x [expr {$my1 + $step}]]] {
            lassign $candidate cx cy
            lassign $core_box cx0 cy0 cx1 cy1
            if {$cx < $cx0 || $cx > $cx1 || $cy < $cy0 || $cy > $cy1} continue
            set blocked 0
            foreach other $macro_boxes {
                lassign $other ox0 oy0 ox1 oy1
                if {$cx > $ox0 && $cx < $ox1 && $cy > $oy0 && $cy < $oy1} { set blocked 1; break }
            }
            if {$blocked} continue
            set far [distance $candidate $point]
            if {![llength $best] || $far < [lindex $best 0]} { set best [list $far $candidate] }
        }
        if {[llength $best]} { return [lindex $best 1] }
    }
    return $point
}

proc open_between {a b} {
    global macro_boxes
    lassign $a xa ya
    lassign $b xb yb
    set x0 [expr {min($xa, $xb)}]; set x1 [expr {max($xa, $xb)}]
    set y0 [expr {min($ya, $yb)}]; set y1 [expr {max($ya, $yb)}]
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x0 < $mx1 && $mx0 < $x1 && $y0 < $my1 && $my0 < $y1} { return 0 }
    }
    return 1
}

# Sources with several equal nets take the one whose driver is nearest.
proc connect_choices {} {
    global connections
    set result {}
    foreach connection $connections {
        lassign $connection kind pin source
        if {[lindex $source 0] eq "choice"} {
            set point [pin_place $kind $pin]
            set best {}
            foreach net [lindex $source 1] {
                set here [driver_point $net]
                if {![llength $here]} continue
                if {![llength $best] || [distance $here $point] < [lindex $best 0]} { set best [list [distance $here $point] $net] }
            }
            set source [list net [lindex $best 1]]
        }
        lappend result [list $kind $pin $source]
    }
    set connections $result
}

relax 40

# ================================================================
# Clock leaves
# ================================================================
# A leaf is a clock net that drives registers. Its clock is the port or
# the clock gate found above it through the tree's buffers; clones count
# as their gate.
proc clock_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            regsub {_clone_\d+$} [plain_name [$inst getName]] {} name
            return $name
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set registers [lmap iterm $loads { if {[[$iterm getInst] findITerm SCD] eq "NULL"} continue; set iterm }]
    if {![llength $registers]} continue
    dict lappend leaves [clock_of $net] [list $net [llength $loads] [driver_point $net]]
}

# Leaves in the slicer, register file and formatter were built with six
# registers at most, so that new flops can take them to the Liberty
# fanout limit of eight.
set leaf_reach [expr {round($leaf_span / 2.0 * $dbu)}]
set flop_leaf {}
foreach inst [dict keys $new_flops] {
    set clock [dict get $new_flops $inst]
    if {![dict exists $leaves $clock]} { error "no clock leaf of $clock in the database for [$inst getName]" }
    set best {}
    set index 0
    foreach leaf [dict get $leaves $clock] {
        lassign $leaf net loads point
        if {$loads < $leaf_size && [open_between $point $position($inst)] &&
            (![llength $best] || [distance $point $position($inst)] < [lindex $best 0])} {
            set best [list [distance $point $position($inst)] $index]
        }
        incr index
    }
    if {![llength $best]} { error "no clock leaf of $clock has room for [$inst getName] without crossing a macro" }
    set index [lindex $best 1]
    lassign [lindex [dict get $leaves $clock] $index] net loads point
    dict set leaves $clock [lreplace [dict get $leaves $clock] $index $index [list $net [incr loads] $point]]
    [$inst findITerm CLK] connect $net
    dict set flop_leaf $inst $net

    # Held within half a leaf span of the leaf buffer
    set far [distance $point $position($inst)]
    if {$far > $leaf_reach} {
        set share [expr {double($leaf_reach) / $far}]
        lassign $point x0 y0
        lassign $position($inst) x1 y1
        set position($inst) [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set held($inst) 1
}
relax 20
connect_choices
connect_kind net
relax 10
connect_kind const

# ================================================================
# Removed registers
# ================================================================
# A register that the new synthesis no longer has leaves its chain, its
# leaf and its cone.
foreach key $removed_registers {
    set inst [dict get $layout_registers $key]
    set q_net [[$inst findITerm Q] getNet]
    set scan_in [[$inst findITerm SCD] getNet]
    foreach iterm [$q_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "SCD"} { error "removed register $key still drives [[$iterm getInst] getName]" }
        $iterm disconnect
        $iterm connect $scan_in
        dict set touched [$scan_in getName] 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {![$iterm isOutputSignal]} { lappend detached $net }
        dict set touched [$net getName] 1
    }
    report "register [$inst getName] removed"
    odb::dbInst_destroy $inst
}

# ================================================================
# Sweep
# ================================================================
# Gates whose outputs no longer reach a load are removed, back through
# their inputs, with the antenna diodes on their nets.
set removed {}
proc dead {net} {
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { return 0 }
    }
    return 1
}

set gone {}
while {[llength $detached]} {
    set detached [lassign $detached net]
    if {[dict exists $gone $net] || [$net isSpecial] || ![dead $net]} continue
    set name [$net getName]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![signature::combinational $master] || [$net getSigType] ne "SIGNAL"} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && ![$input isSpecial]} { lappend detached $input }
        }
        lappend removed [$inst getName] $master
        odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend removed [$inst getName] [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
    }
    dict unset touched $name
    dict set gone $net 1
    odb::dbNet_destroy $net
}

# The patched database must now compute what the new synthesis does.
array unset layout_memo
set mismatches [differing $new_netlist $new_ends new_memo]
if {$mismatches} { error "$mismatches endpoints of the patched database differ from the new synthesis" }
report "patched database matches the new synthesis at [dict size $new_ends] endpoints"

# ================================================================
# Scan chains
# ================================================================
# Each chain is followed from its scan input through the flops' SCD
# pins, across hold buffers. A new flop goes in front of the nearest
# flop of a chain on its clock that is shortest at the time, so that the
# chains stay balanced.
proc previous_flop {inst} {
    set net [[$inst findITerm SCD] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set source [$driver getInst]
        if {[$source findITerm SCD] ne "NULL"} { return [list flop $source] }
        set net [[$source findITerm A] getNet]
    }
    return {}
}

set next {}
set heads {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $new_flops $inst]} continue
    lassign [previous_flop $inst] kind source
    if {$kind eq "port"} { dict set heads $source $inst } elseif {$kind eq "flop"} { dict set next $source $inst }
}
set chains {}
dict for {port head} $heads {
    regexp {\[(\d+)\]} $port -> index
    set members {}
    for {set inst $head} {$inst ne ""} {set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]} {
        lappend members $inst
    }
    dict set chains $index [list $members]
}

# Chain clock: the clock port above the first flop's leaf
proc chain_clock {members} {
    set name [clock_of [[[lindex $members 0] findITerm CLK] getNet]]
    if {$name in {clk hclk}} { return $name }
    set gate [[ord::get_db_block] findInst [odb_name $name]]
    clock_of [[$gate findITerm CLK] getNet]
}

proc flop_clock {inst} {
    global new_flops block
    set name [dict get $new_flops $inst]
    if {$name in {clk hclk}} { return $name }
    clock_of [[[$block findInst [odb_name $name]] findITerm CLK] getNet]
}

# A link is taken only where neither of its new nets crosses a macro, as
# the inserted flop splits it: in the first erasure trial, links that ran
# round an SRAM were split across it, and the router left 41 shorts there.
proc place_of {iterm} {
    global position
    if {[info exists position([$iterm getInst])]} { return $position([$iterm getInst]) }
    pin_point $iterm
}

set flop_chain {}
foreach inst [dict keys $new_flops] {
    set clock [flop_clock $inst]
    set shortest {}
    dict for {index entry} $chains {
        set members [lindex $entry 0]
        if {[chain_clock $members] ne $clock} continue
        if {![llength $shortest] || [llength $members] < $shortest} { set shortest [llength $members] }
    }
    set best {}
    dict for {index entry} $chains {
        set members [lindex $entry 0]
        if {[llength $members] != $shortest || [chain_clock $members] ne $clock} continue
        set place 0
        foreach member $members {
            set here [place_of [$member findITerm SCD]]
            set scan_net [[$member findITerm SCD] getNet]
            set driver [$scan_net getFirstOutput]
            set from [expr {$driver eq "NULL" ? [driver_point $scan_net] : [place_of $driver]}]
            set far [distance $here $position($inst)]
            if {[open_between $here $position($inst)] && [open_between $from $position($inst)] &&
                (![llength $best] || $far < [lindex $best 0])} { set best [list $far $index $place] }
            incr place
        }
    }
    if {![llength $best]} { error "no scan chain on $clock has a link for [$inst getName] that crosses no macro" }
    lassign $best far index place
    set members [lindex [dict get $chains $index] 0]
    set follower [lindex $members $place]
    set scan_net [[$follower findITerm SCD] getNet]
    [$follower findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    [$follower findITerm SCD] connect [[$inst findITerm Q] getNet]
    dict set touched [$scan_net getName] 1
    dict set chains $index [list [linsert $members $place $inst]]
    dict set flop_chain $inst [list $index $place [llength $members]]
}
dict for {index entry} $chains {
    report [format "scan chain %d: %d flops" $index [llength [lindex $entry 0]]]
}

# Scan enable from the nearest leaf of the scan_en tree of the flop's
# clock that has room and no macro between it and the flop
set enable_leaves {}
foreach inst [$block getInsts] {
    if {![string match scan_en_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set clock ""
    foreach iterm $loads {
        set load [$iterm getInst]
        if {[$load findITerm SCD] ne "NULL"} { set clock [chain_clock [list $load]]; break }
    }
    lappend enable_leaves [list $net [llength $loads] [driver_point $net] $clock]
}
set flop_enable {}
foreach inst [dict keys $new_flops] {
    set clock [flop_clock $inst]
    set best {}
    set index 0
    foreach leaf $enable_leaves {
        lassign $leaf net loads point leaf_clock
        if {$leaf_clock eq $clock && $loads < $leaf_size && [open_between $point $position($inst)] &&
            (![llength $best] || [distance $point $position($inst)] < [lindex $best 0])} {
            set best [list [distance $point $position($inst)] $index]
        }
        incr index
    }
    if {![llength $best]} { error "no scan_en leaf on $clock has room for [$inst getName] without crossing a macro" }
    lassign [lindex $enable_leaves [lindex $best 1]] net loads point leaf_clock
    set enable_leaves [lreplace $enable_leaves [lindex $best 1] [lindex $best 1] [list $net [incr loads] $point $leaf_clock]]
    [$inst findITerm SCE] connect $net
    dict set touched [$net getName] 1
    dict set flop_enable $inst $net
}

# ================================================================
# Legalization
# ================================================================
# The filler goes, to be put back after routing, where it takes the
# same names and places except beside the new cells. Every other cell is
# locked for the detailed placer and set back afterwards, so that only
# the new cells move.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fillers }
}
remove_fillers

set status {}
set start_places {}
set is_new {}
foreach inst $movable { dict set is_new $inst 1 }
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    dict set start_places $inst [$inst getLocation]
    if {[$inst getPlacementStatus] in {PLACED UNPLACED NONE SUGGESTED}} { $inst setPlacementStatus LOCKED }
}
foreach inst $movable {
    lassign $position($inst) x y
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
dict for {inst placement} $status { $inst setPlacementStatus $placement }
check_placement -verbose

set moved 0
dict for {inst place} $start_places {
    if {[$inst getLocation] ne $place} { incr moved }
}
connect_supplies

# ================================================================
# Summary
# ================================================================
set added [expr {[llength $new_cells] + [dict size $new_flops]}]
report [format "cells added   %6d (%d logic and tie cells, %d flops)" $added [llength $new_cells] [dict size $new_flops]]
report [format "cells removed %6d, and %d filler cells to be placed again after routing" [expr {[llength $removed] / 2}] $fillers]
report [format "cells resized %6d" 0]
report [format "cells moved   %6d of %d start instances" $moved $start_count]
foreach {name master} $removed {
    if {![string match sg13g2_fill_* $master]} { report "removed $name $master" }
}
foreach inst [dict keys $new_flops] {
    lassign [dict get $flop_chain $inst] chain place length
    lassign [$inst getLocation] x y
    report [format "new flop %-40s leaf %-22s chain %d position %d of %d, scan_en %s, at %.1f %.1f um" \
                [$inst getName] [[dict get $flop_leaf $inst] getName] $chain [expr {$place + 1}] [expr {$length + 1}] \
                [[dict get $flop_enable $inst] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $summary

# Nets whose pins changed, for the router
foreach inst $movable {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
set handle [open $build_dir/4_patch.nets w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} { puts $handle $name }
}
close $handle
write_db $build_dir/4_patch.odb
