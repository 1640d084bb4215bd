# ----------------------------------------------------------------
# cts.tcl  Clock trees, SRAM clock branch and post-tree repair
# ----------------------------------------------------------------

source flow/common.tcl
load_checkpoint 3_2_detail_place
read_constraints
set_dont_use $dont_use_cells
set_routing
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])} }

# ================================================================
# Placement of clock cells
# ================================================================
# Macros with their halos and the placement blockages take no clock
# cell. A point inside one moves to its nearest free edge, so that
# legalization never carries a cell far from its loads.
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round(($macro_halo + 2.0) * $dbu)}]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]

proc free_point {x y} {
    global keep_out core
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $keep_out {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            foreach move [lsort -real -index 0 $moves] {
                lassign $move distance new_x new_y
                if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} break
            }
            set x $new_x
            set y $new_y
            set moved 1
        }
        if {!$moved} break
    }
    list $x $y
}

proc new_clock_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [free_point $x $y] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set tree_net_type CLOCK

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType $::tree_net_type
    return $net
}

proc input_of {inst} {
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no clock input"
}

proc output_of {inst} {
    foreach pin {X GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} { return $iterm }
    }
    error "[$inst getName] has no clock output"
}

proc new_name {kind} {
    incr ::clock_cell_count($kind)
    return ${kind}_$::clock_cell_count($kind)
}

# A load is reached along its path, first upright from the driver and
# then across, with a repeater each buffer step. A load in a channel
# carries the channel's mouth as its position and its own place as the
# end of its path, so that the wire runs along the channel.
proc connect_load {net x y item {stages 0}} {
    global clock_buffer_step tree_buffer dbu
    lassign $item load_x load_y iterm path
    set points [list [list $x $y] [list $x $load_y] [list $load_x $load_y] {*}$path]
    set legs {}
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {max(int(ceil($length / $dbu / $clock_buffer_step)) - 1, $stages)}]
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1)}]
        foreach leg $legs {
            lassign $leg from to size
            if {$along <= $size} break
            set along [expr {$along - $size}]
        }
        set fraction [expr {$size > 0 ? $along / $size : 0.0}]
        set name [new_name ${::tree_prefix}_repeater]
        set inst [new_clock_cell $tree_buffer $name \
                      [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction}] \
                      [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction}]]
        [$inst findITerm A] connect $net
        set net [new_clock_net ${name}_net]
        [$inst findITerm X] connect $net
    }
    $iterm disconnect
    $iterm connect $net
}

# ================================================================
# Channels
# ================================================================
# Registers between two macros of a column sit in a channel, which the
# clock enters only from its mouth on the corridor. Each channel is
# clustered on its own until it has a single top, which then joins the
# tree of the open area at the mouth.
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

proc channel_of {x y} {
    dict for {left boxes} $::columns {
        set boxes [lsort -integer -index 1 $boxes]
        lassign [lindex $boxes 0] x0 y0 x1 y1
        if {$x < $x0 || $x > $x1} continue
        set mouth [expr {($x0 + $x1) / 2 < $::die_centre ? $x1 : $x0}]
        foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
            if {$y >= [lindex $lower 3] && $y <= [lindex $upper 1]} {
                return [list $left,[lindex $lower 3] $mouth]
            }
        }
    }
    return {}
}

# Groups by channel, the open area under an empty key.
proc by_channel {items} {
    set zones {}
    foreach item $items {
        lassign $item x y iterm path
        set zone [expr {[llength $path] ? "" : [lindex [channel_of $x $y] 0]}]
        dict lappend zones $zone $item
    }
    return $zones
}

proc to_mouth {item} {
    lassign $item x y iterm path
    lassign [channel_of $x $y] zone mouth
    list $mouth $y $iterm [list [list $x $y]]
}

# ================================================================
# Clustering
# ================================================================
# Items are {x y iterm}. A set is cut into the fewest groups of at most
# limit items by halving along the longer side of its box, each half
# taking its share of the groups.
proc item_box {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc cluster {items limit {count 0}} {
    set size [llength $items]
    if {!$count} { set count [expr {int(ceil($size / double($limit)))}] }
    if {$count <= 1} { return [list $items] }
    lassign [item_box $items] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set first [expr {$count / 2}]
    set cut [expr {int(round($size * double($first) / $count))}]
    concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $limit $first] \
           [cluster [lrange $sorted $cut end] $limit [expr {$count - $first}]]
}

# Leaf groups wider than leaf_span are halved again, so that no leaf
# needs a repeater to reach a register.
proc compact {groups} {
    set result {}
    foreach group $groups {
        lassign [item_box $group] x0 y0 x1 y1
        if {[llength $group] > 1 && max($x1 - $x0, $y1 - $y0) > $::leaf_span * $::dbu} {
            lappend result {*}[compact [cluster $group [expr {([llength $group] + 1) / 2}]]]
        } else {
            lappend result $group
        }
    }
    return $result
}

proc pin_item {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm {}
}

# Repeaters that a load needs on its path from a driver at x y. With
# equal_repeaters, every load of a clock buffer gets as many as its
# farthest one, spread over its own shorter path, so that all branches
# of a level pass the same number of stages.
proc repeaters_needed {x y item} {
    lassign $item load_x load_y iterm path
    set length [expr {abs($load_y - $y) + abs($load_x - $x)}]
    set from [list $load_x $load_y]
    foreach to $path {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        set from $to
    }
    expr {int(ceil($length / $::dbu / $::clock_buffer_step)) - 1}
}

# One buffer for each group at the centre of its loads. The buffers'
# inputs are the items of the next level.
proc drive_groups {groups master kind} {
    set items {}
    foreach group $groups {
        set x [expr {round([mean [lmap item $group {lindex $item 0}]])}]
        set y [expr {round([mean [lmap item $group {lindex $item 1}]])}]
        set name [new_name $kind]
        set inst [new_clock_cell $master $name $x $y]
        set net [new_clock_net ${name}_net]
        [$inst findITerm X] connect $net
        set stages 0
        if {$::equal_repeaters && $::tree_net_type eq "CLOCK"} {
            set stages [tcl::mathfunc::max 0 {*}[lmap item $group {repeaters_needed $x $y $item}]]
        }
        foreach item $group { connect_load $net $x $y $item $stages }
        lappend items [pin_item [$inst findITerm A]]
    }
    return $items
}

# One level up: each channel with several items is clustered within
# itself, a channel's single top moves to its mouth, and the open area
# is clustered with the tops that have joined it.
proc next_level {items} {
    set result {}
    set open {}
    dict for {zone members} [by_channel $items] {
        if {$zone eq ""} {
            lappend open {*}$members
        } elseif {[llength $members] == 1} {
            lappend open [to_mouth [lindex $members 0]]
        } else {
            lappend result {*}[drive_groups [cluster $members $::leaf_size] $::tree_buffer ${::tree_prefix}_level]
        }
    }
    if {[llength $open] > 1} {
        lappend result {*}[drive_groups [cluster $open $::leaf_size] $::tree_buffer ${::tree_prefix}_level]
    } else {
        lappend result {*}$open
    }
    return $result
}

# ================================================================
# Tree construction
# ================================================================
# Leaves drive at most leaf_size registers. Leaves at the decision
# loop, the register file and the formatter drive at most six, so
# that flops added by an ECO can join them.
proc small_unit {iterm} {
    foreach unit $::small_leaf_units {
        if {[string match $unit.* [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

proc build_leaves {registers} {
    set pools {}
    foreach iterm $registers {
        set item [pin_item $iterm]
        dict lappend pools [list [small_unit $iterm] [lindex [channel_of {*}[lrange $item 0 1]] 0]] $item
    }
    set items {}
    dict for {key pool} $pools {
        set limit [expr {[lindex $key 0] ? $::small_leaf_size : $::leaf_size}]
        lappend items {*}[drive_groups [compact [cluster $pool $limit]] $::leaf_buffer ${::tree_prefix}_leaf]
    }
    return $items
}

proc register_loads {net} {
    set registers {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "sg13g2_slgcp_1"} {
            lappend gates [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            lappend registers $iterm
        } else {
            error "unexpected clock load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    list $registers $gates
}

# Below a clock gate: leaves, levels up to the fanout limit, and one
# buffer beside the gate, which then drives a short light net. Returns
# the number of buffer levels.
proc build_gated {gate} {
    set net [[output_of $gate] getNet]
    lassign [register_loads $net] registers gates
    if {[llength $gates]} { error "clock gate [$gate getName] drives another clock gate" }
    set items [build_leaves $registers]
    set depth 1
    while {[llength $items] > $::leaf_size} {
        set items [next_level $items]
        incr depth
    }
    lassign [$gate getLocation] x y
    set name [new_name ${::tree_prefix}_gate_driver]
    set driver [new_clock_cell $::tree_buffer $name $x $y]
    [$driver findITerm A] connect $net
    set driven [new_clock_net ${name}_net]
    [$driver findITerm X] connect $driven
    foreach item $items { connect_load $driven $x $y $item }
    return [expr {$depth + 1}]
}

# Decision loop
# The registers that end the two cycles of the decision loop share one
# branch: the loop gate's clones, and a buffer in place of a gate for
# the loop's ungated registers. Their clocks then part a few stages
# above the registers, so that the routed balance moves both ends of
# the loop together and OCV is charged on short paths only.
proc loop_member {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

proc build_loop {registers gates} {
    set items [lmap iterm $registers {pin_item $iterm}]
    lassign [item_box $items] x0 y0 x1 y1
    set name [new_name ${::tree_prefix}_loop_group]
    set group [new_clock_cell $::free_group_cell $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set net [new_clock_net ${name}_net]
    [$group findITerm X] connect $net
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $net
    }

    set depth 0
    set items {}
    foreach gate [concat $gates [list $group]] {
        set depth [expr {max($depth, [build_gated $gate])}]
        lappend items [pin_item [input_of $gate]]
    }
    while {[llength $items] > $::leaf_size} {
        set items [next_level $items]
        incr depth
    }
    set top [drive_groups [list $items] $::tree_buffer ${::tree_prefix}_loop]
    list [lindex $top 0] [expr {$depth + $::gate_levels + 1}]
}

# Balanced top
# With balanced_top, the subtree tops are joined in pairs instead of by
# levels, those in a channel from its mouth. A set is halved along the
# longer side of its box and each half joined on its own, and the buffer
# of a pair sits midway between the two, so that both branches run the
# same length of wire through the same number of repeaters.
proc merge_pair {items depth} {
    global merge_depth
    if {[llength $items] == 1} {
        set merge_depth [expr {max($merge_depth, $depth)}]
        return [lindex $items 0]
    }
    lassign [cluster $items [llength $items] 2] first second
    set first  [merge_pair $first [expr {$depth + 1}]]
    set second [merge_pair $second [expr {$depth + 1}]]
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    set y [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
    set name [new_name ${::tree_prefix}_merge]
    set inst [new_clock_cell $::tree_buffer $name $x $y]
    lassign [$inst getLocation] x y
    set net [new_clock_net ${name}_net]
    [$inst findITerm X] connect $net
    set stages [expr {max(0, [repeaters_needed $x $y $first], [repeaters_needed $x $y $second])}]
    connect_load $net $x $y $first $stages
    connect_load $net $x $y $second $stages
    pin_item [$inst findITerm A]
}

proc merge_top {items} {
    set ::merge_depth 0
    set open {}
    foreach item $items {
        lassign $item x y iterm path
        lappend open [expr {[llength $path] || ![llength [channel_of $x $y]] ? $item : [to_mouth $item]}]
    }
    merge_pair $open 0
}

# The registers on the clock port get leaves and levels of at most
# leaf_size loads. A clock gate joins the level whose depth matches its
# own subtree plus the gate itself, counted as gate_levels buffer
# levels. The single top buffer is fed from a root buffer at the port.
proc build_tree {clock} {
    set block [ord::get_db_block]
    set ::tree_prefix $clock
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    lassign [register_loads $port_net] registers gates

    set loop_registers {}
    set loop_gates {}
    set loop {}
    foreach iterm $registers {
        if {[loop_member [$iterm getInst] $::loop_cycle_b_registers]} { lappend loop_registers $iterm }
    }
    foreach gate $gates {
        if {[loop_member $gate $::loop_gate_cells]} { lappend loop_gates $gate }
    }
    if {[llength $loop_registers] && [llength $loop_gates]} {
        set registers [lmap iterm $registers { if {$iterm in $loop_registers} continue; set iterm }]
        set gates [lmap gate $gates { if {$gate in $loop_gates} continue; set gate }]
        set loop [build_loop $loop_registers $loop_gates]
    }

    # Ungated groups
    # Ungated registers spread over the whole die, so levels built from
    # their leaves alone run long wires and arrive well after the compact
    # gated subtrees. With a group span, they are grouped as clock gate
    # clones are, and each group hangs from a buffer in place of a gate.
    set groups {}
    if {$::free_group_span > 0} {
        set span [expr {round($::free_group_span * $::dbu)}]
        foreach group [split_sinks [lmap iterm $registers {pin_item $iterm}] $span] {
            lassign [item_box $group] x0 y0 x1 y1
            set name [new_name ${clock}_group]
            set inst [new_clock_cell $::free_group_cell $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            set net [new_clock_net ${name}_net]
            [$inst findITerm X] connect $net
            foreach item $group {
                [lindex $item 2] disconnect
                [lindex $item 2] connect $net
            }
            lappend groups $inst
        }
    }

    set joining {}
    foreach gate [concat $gates $groups] {
        set level [expr {[build_gated $gate] + $::gate_levels}]
        dict lappend joining $level [pin_item [input_of $gate]]
    }
    if {[llength $loop]} { dict lappend joining [lindex $loop 1] [lindex $loop 0] }
    set free [expr {[llength $groups] ? {} : $registers}]
    foreach iterm $free { $iterm disconnect }
    foreach gate $gates { [input_of $gate] disconnect }

    set items [build_leaves $free]
    set depth 1
    if {$::balanced_top} {
        dict for {level tops} $joining { lappend items {*}$tops }
        set joining {}
        set items [list [merge_top $items]]
        set depth $::merge_depth
    }
    while {1} {
        foreach level [dict keys $joining] {
            if {$level <= $depth} {
                lappend items {*}[dict get $joining $level]
                dict unset joining $level
            }
        }
        if {[llength $items] <= 1 && ![dict size $joining]} break
        if {[llength $items] > 1} { set items [next_level $items] }
        incr depth
    }

    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set root [new_clock_cell $::clock_root_buffer ${clock}_root $x $y]
    [$root findITerm A] connect $port_net
    set net [new_clock_net ${clock}_root_net]
    [$root findITerm X] connect $net
    connect_load $net $x $y [lindex $items 0]
    set grouped [expr {[llength $groups] ? [format ", %d ungated groups" [llength $groups]] : ""}]
    puts [format "%s tree: %d registers, %d clock gates%s, %d levels" $clock [llength $registers] [llength $gates] $grouped $depth]
    return $root
}

# ================================================================
# Clock gate clones
# ================================================================
# A gate whose registers spread wider than a span gets a clone for each
# local group, found by halving the group along its longer side, so that
# every gated subtree stays short.
proc split_sinks {sinks span} {
    lassign [item_box $sinks] x0 y0 x1 y1
    if {max($x1 - $x0, $y1 - $y0) <= $span || [llength $sinks] < 2} { return [list $sinks] }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] [split_sinks [lrange $sorted $half end] $span]
}

set clones 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks [pin_item $iterm] }
    }
    if {![llength $sinks]} continue
    set index 0
    foreach group [split_sinks $sinks [expr {round($gate_span * $dbu)}]] {
        lassign [item_box $group] x0 y0 x1 y1
        lassign [free_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
        if {$index == 0} {
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
        } else {
            set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$index]
            set clone_net [new_clock_net [$output getName]_clone_$index]
            foreach pin {CLK GATE SCE} { [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            [$clone findITerm GCLK] connect $clone_net
            $clone setLocation [expr {round($x)}] [expr {round($y)}]
            $clone setPlacementStatus PLACED
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $clone_net
            }
            incr clones
        }
        incr index
    }
}
puts "added $clones clock gate clones"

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
# Register trees
# ================================================================
set roots {}
foreach clock {clk hclk} { lappend roots $clock [build_tree $clock] }
detailed_placement

set_propagated_clock [all_clocks]
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "lib_pin_name == A_CLK"]

# ================================================================
# Balancing
# ================================================================
# Register clock arrival at the slow corner, by instance name.
proc register_arrivals {} {
    estimate_parasitics -placement
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict set arrivals [[sta::sta_to_db_pin $pin] getInst] [sta::time_sta_ui [dict get $corners slow]]
        }
    }
    return $arrivals
}

proc clock_children {inst} {
    set children {}
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend children [$iterm getInst] }
    }
    return $children
}

# The arrival that a subtree settles at once every branch below it has
# been padded up to its latest sibling. A leaf counts with the mean of
# its registers, so that one far register does not delay the tree.
proc settled_arrival {inst arrivals} {
    set latest -1e9
    set registers {}
    foreach child [clock_children $inst] {
        if {[dict exists $arrivals $child]} {
            lappend registers [dict get $arrivals $child]
        } else {
            set latest [expr {max($latest, [settled_arrival $child $arrivals])}]
        }
    }
    if {[llength $registers]} { set latest [expr {max($latest, [mean $registers])}] }
    dict set ::settled $inst $latest
    return $latest
}

# Delay cells in front of loads that arrive early, the larger ones
# first, placed at the first load.
proc pad_loads {iterms delay} {
    global pad_cells
    set net [[lindex $iterms 0] getNet]
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set added 0
    set fine [lindex $pad_cells end]
    foreach {master step} $pad_cells {
        while {$delay > $step - 0.5 * $fine} {
            set name [new_name clock_pad]
            set pad [new_clock_cell $master $name $x $y]
            [$pad findITerm A] connect $net
            set net [new_clock_net ${name}_net]
            [$pad findITerm X] connect $net
            set delay [expr {$delay - $step}]
            incr added
        }
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    return $added
}

# Each branch that settles earlier than its latest sibling by more than
# the tolerance is padded by the difference. Two rounds take up what the
# estimated steps of the delay cells left.
proc balance_tree {root} {
    set padded 0
    set ::settled {}
    set arrivals [register_arrivals]
    settled_arrival $root $arrivals
    set nodes [list $root]
    while {[llength $nodes]} {
        set next {}
        foreach node $nodes {
            set target [dict get $::settled $node]
            foreach child [clock_children $node] {
                if {[dict exists $arrivals $child]} continue
                set early [expr {$target - [dict get $::settled $child]}]
                if {$early > $::pad_tolerance} { incr padded [pad_loads [list [input_of $child]] $early] }
                lappend next $child
            }
        }
        set nodes $next
    }
    return $padded
}

# Balancing by size
# With balance_sizes, every register of a clock is brought to one target,
# the settled arrival of its root in the first round, which stays fixed
# so that a branch that ends up a little late never raises it. An early
# branch first steps its first buffer down through the sizes, past a
# single-load chain such as a clock gate and its driver. Each step is
# timed at one register of the branch and kept unless it overshoots the
# target by more than the tolerance. What the sizes leave is padded in
# front of a branch that is no leaf, one timed delay cell at a time, so
# that no delay cell sits next to the registers.
proc late_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    get_property $pin arrival_max_rise
}

# A resized or inserted cell drops the estimates of its nets, which are
# made again before the next arrival is read.
proc estimate_around {inst} {
    foreach iterm [list [input_of $inst] [output_of $inst]] {
        set net [sta::find_net [[$iterm getNet] getName]]
        if {$net eq "NULL" || $net eq ""} {
            sta::delays_invalid
        } else {
            est::estimate_parasitic_net $net
        }
    }
}

# Delay that an early branch gained
proc size_branch {child early} {
    global balance_sizes
    set cell $child
    while {1} {
        set size [lsearch -exact $balance_sizes [[$cell getMaster] getName]]
        set children [clock_children $cell]
        if {$size >= 0 || [llength $children] != 1} break
        set cell [lindex $children 0]
    }
    set register $cell
    while {[$register findITerm SCD] eq "NULL"} { set register [lindex [clock_children $register] 0] }
    set sample [$register findITerm CLK]
    set start [late_arrival $sample]
    set gained 0.0
    while {$size >= 0 && $size < [llength $balance_sizes] - 1 && $early - $gained > $::pad_tolerance} {
        set master [$cell getMaster]
        $cell swapMaster [[ord::get_db] findMaster [lindex $balance_sizes [incr size]]]
        estimate_around $cell
        set change [expr {[late_arrival $sample] - $start}]
        if {$change - $early > $::pad_tolerance} {
            $cell swapMaster $master
            estimate_around $cell
            break
        }
        set gained $change
        incr ::resized
    }
    if {$early - $gained <= $::pad_tolerance} { return $gained }
    foreach load $children {
        if {[$load findITerm SCD] ne "NULL"} { return $gained }
    }
    set input [input_of $child]
    foreach {master step} $::pad_cells {
        while {$early - $gained > $::pad_tolerance} {
            pad_loads [list $input] $step
            set pad [[[$input getNet] getFirstOutput] getInst]
            estimate_around $pad
            set change [expr {[late_arrival $sample] - $start}]
            if {$change - $early > $::pad_tolerance} {
                set net [$input getNet]
                $input disconnect
                $input connect [[$pad findITerm A] getNet]
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $net
                estimate_around $child
                break
            }
            set gained $change
            incr ::padded
        }
    }
    return $gained
}

proc size_tree {root} {
    set ::settled {}
    set arrivals [register_arrivals]
    settled_arrival $root $arrivals
    if {![dict exists $::tree_target $root]} { dict set ::tree_target $root [dict get $::settled $root] }
    set target [dict get $::tree_target $root]
    set nodes [list [list $root 0.0]]
    while {[llength $nodes]} {
        set next {}
        foreach pair $nodes {
            lassign $pair node above
            foreach child [clock_children $node] {
                if {[dict exists $arrivals $child]} continue
                set early [expr {$target - [dict get $::settled $child] - $above}]
                set gained 0.0
                if {$early > $::pad_tolerance} { set gained [size_branch $child $early] }
                lappend next [list $child [expr {$above + $gained}]]
            }
        }
        set nodes $next
    }
}

set tree_target {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set padded 0
    set resized 0
    foreach {clock root} $roots {
        if {[llength $balance_sizes]} { size_tree $root } else { incr padded [balance_tree $root] }
    }
    set sized [expr {[llength $balance_sizes] ? ", $resized buffers resized" : ""}]
    puts "balancing round $round: $padded delay cells$sized"
    detailed_placement
}

# ================================================================
# Decision loop lag
# ================================================================
# Cycle A of the loop ends at the loop gate's registers and cycle B
# starts there, and at equal clocks cycle B has about 0.9 ns more slack.
# Delay cells in front of each loop gate clock its registers
# loop_clock_lag after the loop's ungated registers, which moves slack
# from cycle B to cycle A.
proc loop_lag {gated free} {
    estimate_parasitics -placement
    expr {[mean [lmap iterm $gated {late_arrival $iterm}]] - [mean [lmap iterm $free {late_arrival $iterm}]]}
}

if {$loop_clock_lag > 0} {
    set loop_gates {}
    set loop_free  {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm GCLK] ne "NULL" && [loop_member $inst $loop_gate_cells]} {
            lappend loop_gates $inst
        } elseif {[$inst findITerm SCD] ne "NULL" && [loop_member $inst $loop_cycle_b_registers]} {
            lappend loop_free [$inst findITerm CLK]
        }
    }
    set loop_gated {}
    set nodes [concat {*}[lmap gate $loop_gates {clock_children $gate}]]
    while {[llength $nodes]} {
        set nodes [lassign $nodes node]
        if {[$node findITerm SCD] ne "NULL"} {
            lappend loop_gated [$node findITerm CLK]
        } else {
            lappend nodes {*}[clock_children $node]
        }
    }
    if {![llength $loop_gated] || ![llength $loop_free]} { error "the decision loop has no gated or no ungated registers" }

    set start [loop_lag $loop_gated $loop_free]
    set lag $start
    set lag_cells 0
    foreach {master step} $pad_cells {
        while {$loop_clock_lag - $lag > $step / 2.0} {
            foreach gate $loop_gates { incr lag_cells [pad_loads [list [input_of $gate]] $step] }
            set before $lag
            set lag [loop_lag $loop_gated $loop_free]
            if {$lag - $before < $step / 4.0} { error "a delay cell in front of the loop gates added [format %.3f [expr {$lag - $before}]] ns" }
        }
    }
    detailed_placement
    puts [format "decision loop lag %.3f ns, from %.3f ns, with %d delay cells at %d loop gates" \
              [loop_lag $loop_gated $loop_free] $start $lag_cells [llength $loop_gates]]
}

# Register latency at both corners, for the log and the stage report.
proc latency_summary {} {
    estimate_parasitics -placement
    set lines {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        foreach corner {slow fast} {
            set values [lsort -real [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]]
            set average [mean $values]
            set outside 0
            foreach value $values { if {abs($value - $average) > $::latency_window} { incr outside } }
            lappend lines [format "%-5s %-5s registers %5d latency min %.3f mean %.3f max %.3f ns, %d beyond %.2f ns of the mean" \
                               $clock $corner [llength $values] [lindex $values 0] $average [lindex $values end] \
                               $outside $::latency_window]
            if {$::report_insertion} {
                lappend lines [format "%-5s %-5s insertion %.3f ns, spread %.3f ns" $clock $corner $average \
                                   [expr {[lindex $values end] - [lindex $values 0]}]]
            }
        }
    }
    return $lines
}
puts [join [latency_summary] \n]

# ================================================================
# SRAM clock branch
# ================================================================
# A trunk runs north along the corridor from the clock pin. At each
# channel height a run goes out to the pair of SRAMs facing the channel,
# and one more reaches the decision memory at the north end.
proc sram_arrival {iterm} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times clk slow]]
}

proc buffer_run {net kind from to} {
    global sram_branch_buffer sram_branch_step dbu
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $sram_branch_step)))}]
    for {set index 1} {$index <= $count} {incr index} {
        set name [new_name $kind]
        set inst [new_clock_cell $sram_branch_buffer $name [expr {($x0 + ($x1 - $x0) * $index / double($count)) * $dbu}] \
                      [expr {($y0 + ($y1 - $y0) * $index / double($count)) * $dbu}]]
        [$inst findITerm A] connect $net
        set net [new_clock_net ${name}_net]
        [$inst findITerm X] connect $net
    }
    return $net
}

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

set sram_root [new_clock_cell $sram_branch_buffer sram_clock_root [expr {$trunk_x * $dbu}] [expr {$trunk_y * $dbu}]]
[$sram_root findITerm A] connect [$clock_port getNet]
set trunk [new_clock_net sram_clock_root_net]
[$sram_root findITerm X] connect $trunk
set height $trunk_y
set taps {}
dict for {point pins} $endpoints { dict lappend taps [lindex $point 1] $point }
foreach y [lsort -real [dict keys $taps]] {
    set trunk [buffer_run $trunk sram_clock_trunk [list $trunk_x $height] [list $trunk_x $y]]
    set height $y
    foreach point [dict get $taps $y] {
        set net [buffer_run $trunk sram_clock_branch [list $trunk_x $y] $point]
        foreach iterm [dict get $endpoints $point] { $iterm connect $net }
    }
}
detailed_placement

# The farthest run sets the register latency. Where the balanced
# register tree would arrive less than the lead after it, delay cells
# at the register root make up the difference, and the other runs are
# padded to the same target.
estimate_parasitics -placement
set latest_sram [tcl::mathfunc::max {*}[lmap iterm $sram_pins {sram_arrival $iterm}]]
set register_latency [mean_clock_arrival clk slow]
set short [expr {$latest_sram + $sram_clock_lead - $register_latency}]
if {$short > $pad_tolerance} {
    set root_load [lindex [clock_children [dict get $roots clk]] 0]
    puts [format "register root delayed by %.3f ns, %d delay cells" $short [pad_loads [list [input_of $root_load]] $short]]
    detailed_placement
    estimate_parasitics -placement
    set register_latency [mean_clock_arrival clk slow]
}
set sram_target [expr {$register_latency - $sram_clock_lead}]
puts [format "register latency %.3f ns, SRAM clock target %.3f ns" $register_latency $sram_target]

# Runs that arrive early are padded with delay cells at their ends.
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set padded 0
    dict for {point pins} $endpoints {
        set early [expr {$sram_target - [sram_arrival [lindex $pins 0]]}]
        if {$early > $pad_tolerance} { incr padded [pad_loads $pins $early] }
    }
    if {!$padded} break
    detailed_placement
}
estimate_parasitics -placement
set sram_report {}
foreach iterm $sram_pins {
    set arrival [sram_arrival $iterm]
    lappend sram_report [format "SRAM clock %-40s %.3f ns, %.3f ns ahead of the register mean" \
                             [[$iterm getInst] getName] $arrival [expr {$register_latency - $arrival}]]
}
puts [join $sram_report \n]

# ================================================================
# Scan chain order
# ================================================================
# Placement stitched the chains by location before the tree existed.
# The tree is balanced at the slow corner, and at the fast corner gated
# registers arrive about 0.1 ns ahead of ungated ones, so links from a
# gated flop to an ungated one, or between branches that part near the
# root, need hold delay. Each chain keeps its flops, head and tail and is
# stitched again from the head, each link going to the nearest flop that
# it reaches without that risk. Links of the placed chains began to take
# hold cells at a risk of 0.04 ns.
set scan_link_risk   0.04
set scan_link_detour 500.0
set scan_link_derate 0.1

# Clock arrival at the fast corner
proc early_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    get_property $pin arrival_min_rise
}

# The next flop of a chain, through the buffers that placement put on
# its links
proc scan_successor {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                dict set ::link_buffers $inst 1
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

# Arrival, place and clock cells of a flop
proc note_clock_path {flop} {
    set ::flop_clock($flop) [early_arrival [$flop findITerm CLK]]
    set ::flop_x($flop) [[$flop getBBox] xMin]
    set ::flop_y($flop) [[$flop getBBox] yMin]
    set ::flop_clock_cells($flop) {}
    set net [[$flop findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set cell [[$net getFirstOutput] getInst]
        if {![info exists ::cell_clock($cell)]} { set ::cell_clock($cell) [early_arrival [output_of $cell]] }
        lappend ::flop_clock_cells($flop) $cell
        set ::clock_cell_above($flop,$cell) 1
        set net [[input_of $cell] getNet]
    }
}

# Capture clock's lead over the launch clock, with the derates of both
# branches below their common cell
proc link_risk {from to} {
    set common 0.0
    foreach cell $::flop_clock_cells($to) {
        if {[info exists ::clock_cell_above($from,$cell)]} {
            set common $::cell_clock($cell)
            break
        }
    }
    expr {$::flop_clock($to) - $::flop_clock($from) + $::scan_link_derate * ($::flop_clock($to) - $common)}
}

proc link_length {from to} {
    expr {abs($::flop_x($to) - $::flop_x($from)) + abs($::flop_y($to) - $::flop_y($from))}
}

# Nearest flop first, with a detour for a risky link
proc order_chain {flops} {
    set detour [expr {round($::scan_link_detour * $::dbu)}]
    set current [lindex $flops 0]
    set order [list $current]
    set rest [lrange $flops 1 end-1]
    while {[llength $rest]} {
        set best 0
        set best_cost Inf
        set index 0
        foreach flop $rest {
            set cost [link_length $current $flop]
            if {$cost < $best_cost && [link_risk $current $flop] > $::scan_link_risk} { incr cost $detour }
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        set current [lindex $rest $best]
        lappend order $current
        set rest [lreplace $rest $best $best]
    }
    lappend order [lindex $flops end]
}

# Risky links and wire of a set of chains
proc chain_summary {chains} {
    set risky 0
    set length 0
    foreach flops $chains {
        foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
            if {[link_risk $from $to] > $::scan_link_risk} { incr risky }
            incr length [link_length $from $to]
        }
    }
    format "%d links over %.2f ns, %.0f um of links" $risky $::scan_link_risk [expr {double($length) / $::dbu}]
}

# Chains as placed
set link_buffers {}
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[set flop [scan_successor $net]] ne ""} {
        note_clock_path $flop
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    lappend chains $flops
}
set before [chain_summary $chains]

# New links
set chains [lmap flops $chains {order_chain $flops}]
foreach flops $chains {
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        set scan_input [$to findITerm SCD]
        $scan_input disconnect
        $scan_input connect [[$from findITerm Q] getNet]
    }
}

# Buffers that drove only links that moved are removed, the last of a
# string first.
set removed 0
set remaining [dict keys $link_buffers]
while {[llength $remaining]} {
    set kept {}
    foreach inst $remaining {
        set output [[$inst findITerm X] getNet]
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
            lappend kept $inst
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    if {[llength $kept] == [llength $remaining]} break
    set remaining $kept
}
puts "scan chains before ordering: $before"
puts "scan chains after ordering:  [chain_summary $chains], $removed link buffers removed"

# ================================================================
# Scan enable tree
# ================================================================
# scan_en reaches every scan flop and clock gate and is timed in func,
# where a gate's enable must settle before the gate's early clock. The
# buffers that repair strung on it during placement, over twenty deep,
# give way to a tree built as the register tree is, with leaves of at
# most leaf_size pins and no balancing.
proc buffered_loads {net} {
    set loads {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    list $loads $buffers
}

set scan_leaf_buffer sg13g2_buf_2
set scan_tree_buffer sg13g2_buf_8
set scan_port [$block findBTerm $scan_enable_port]
lassign [buffered_loads [$scan_port getNet]] loads buffers
foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set tree_net_type SIGNAL
set clock_tree_buffer $tree_buffer
set tree_buffer $scan_tree_buffer
set tree_prefix scan_en
# Each clock's registers and gates get a tree of their own, so that the
# hclk registers beside the port are not reached through the middle of
# the die.
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} { set net [[input_of [[$net getFirstOutput] getInst]] getNet] }
    [lindex [$net getBTerms] 0] getName
}

set pools {}
foreach iterm $loads {
    set item [pin_item $iterm]
    dict lappend pools [list [clock_port_of [$iterm getInst]] [lindex [channel_of {*}[lrange $item 0 1]] 0]] $item
}
set tops {}
foreach clock {clk hclk} {
    set items {}
    dict for {key pool} $pools {
        if {[lindex $key 0] ne $clock} continue
        lappend items {*}[drive_groups [compact [cluster $pool $leaf_size]] $scan_leaf_buffer scan_en_leaf]
    }
    while {[llength $items] > 1} { set items [next_level $items] }
    lappend tops {*}$items
}
set box [$scan_port getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set root [new_clock_cell $scan_tree_buffer scan_en_root $x $y]
[$root findITerm A] connect [$scan_port getNet]
set net [new_clock_net scan_en_root_net]
[$root findITerm X] connect $net
foreach item $tops { connect_load $net $x $y $item }
set tree_buffer $clock_tree_buffer
set tree_net_type CLOCK
puts "scan_en tree: [llength $loads] pins, [llength $buffers] buffers replaced"
detailed_placement

# ================================================================
# Post-tree repair
# ================================================================
# Port budgets follow the tree, so the SDC is read again now that it
# has been built.
set ::clock_tree_built 1
read_constraints
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "lib_pin_name == A_CLK"]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
connect_supplies

# ================================================================
# Checks and reports
# ================================================================
# No clock cell drives more than leaf_size loads, and none in the units
# that keep room for ECO flops more than small_leaf_size registers.
proc leaf_sizes {} {
    set sizes {}
    set faults 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        set registers [lmap iterm $loads { if {[[$iterm getInst] findITerm SCD] eq "NULL"} continue; set iterm }]
        set small [llength [lmap iterm $registers { if {![small_unit $iterm]} continue; set iterm }]]
        if {[llength $registers]} { dict incr sizes [llength $registers] }
        if {[llength $loads] > $::leaf_size || ($small && [llength $registers] > $::small_leaf_size)} {
            puts "clock net [$net getName] drives [llength $loads] loads"
            incr faults
        }
    }
    if {$faults} { error "$faults clock nets over their load limit" }
    return $sizes
}

check_placement -verbose
check_constrained
check_supplies
set sizes [leaf_sizes]
report_stage 4_cts

set handle [open $reports/4_cts.txt a]
puts $handle "\nclock gate clones $clones"
puts $handle "leaf sizes (registers: leaves) [lsort -integer -stride 2 -index 0 $sizes]"
puts $handle [join [latency_summary] \n]
puts $handle [join $sram_report \n]
set counts {}
foreach inst [$block getInsts] {
    regexp {^(clk|hclk|sram_clock|clock)_([a-z]+)} [$inst getName] -> group kind
    if {[info exists kind]} { dict incr counts "$group $kind [[$inst getMaster] getName]"; unset kind }
}
dict for {key count} $counts { puts $handle "clock cells $key $count" }

# Delay cells by the first load past them
if {$report_insertion} {
    set places {root 0 branch 0 leaf 0 register 0 SRAM 0}
    foreach inst [$block getInsts] {
        if {![string match clock_pad_* [$inst getName]]} continue
        set load $inst
        while {[string match clock_pad_* [$load getName]]} { set load [lindex [clock_children $load] 0] }
        set driver $inst
        while {[string match clock_pad_* [$driver getName]]} { set driver [[[[input_of $driver] getNet] getFirstOutput] getInst] }
        if {[[$load getMaster] getName] eq $sram_master} {
            dict incr places SRAM
        } elseif {[$load findITerm SCD] ne "NULL"} {
            dict incr places register
        } elseif {[string match *_root [$driver getName]]} {
            dict incr places root
        } elseif {[llength [lmap child [clock_children $load] { if {[$child findITerm SCD] eq "NULL"} continue; set child }]]} {
            dict incr places leaf
        } else {
            dict incr places branch
        }
    }
    puts $handle "delay cells by place $places"
    puts "delay cells by place $places"
}
close $handle
write_db $build_dir/4_cts.odb
