# ----------------------------------------------------------------
# routing.tcl  Repair, detailed route and extraction of both stages
# ----------------------------------------------------------------

# The kit's decap cells are left out of the filler.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_master sg13g2_antennanp

# Hold buffers go in after setup repair and are checked for slew and
# load once more.
proc repair_all {} {
    global slew_margin cap_margin hold_margin
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
    repair_timing -hold -hold_margin $hold_margin
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

# The antenna repair names its diodes ANTENNA_<n> from a count of the
# diodes in the database, so after an ECO has removed some, a new name met
# one still in use and the tool crashed (R25). Before the first detailed
# route of a session, the highest numbers are moved into the gaps, since
# the router keeps its own copy of every name once it has run.
proc close_diode_gaps {} {
    set numbers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} { dict set numbers $number $inst }
    }
    set count [dict size $numbers]
    set free {}
    foreach number [dict keys $numbers] {
        if {$number > $count} { lappend free $number }
    }
    set gap 0
    foreach number [lsort -integer -decreasing $free] {
        while {[dict exists $numbers [incr gap]]} {}
        [dict get $numbers $number] rename ANTENNA_$gap
    }
    if {[llength $free]} { puts "[llength $free] diodes renumbered into the gaps below $count" }
}

# Detailed route, then diodes for the nets that still break the antenna
# rule, each round followed by the router on the touched nets.
proc route_details {} {
    global reports
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    }
    if {[check_antennas -report_file $reports/antenna.rpt]} { error "nets still break the antenna rule" }
}

# Extraction runs in a session of its own, since it drops the router's
# patches from the database in memory. Each corner reads the nominal
# extraction with its capacitance scaled by the kit's corner spread.
proc read_extraction {database} {
    global build_dir corner_names spef_cap_scale thread_count
    set ::env(ROUTED) $database
    set ::env(SPEF) $build_dir/5_route.spef
    exec openroad -exit -no_init -threads $thread_count flow/extract.tcl >@ stdout 2>@ stderr
    set handle [open $build_dir/5_route.spef]
    set nominal [read $handle]
    close $handle
    foreach corner $corner_names {
        regsub -line {^\*C_UNIT .*$} $nominal "*C_UNIT [dict get $spef_cap_scale $corner] PF" scaled
        set handle [open $build_dir/5_route_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        # A SPEF net or pin that the database lacks would leave its net
        # without parasitics, and repair would see the path too fast.
        sta::redirect_string_begin
        read_spef -corner $corner $build_dir/5_route_$corner.spef
        set log [sta::redirect_string_end]
        puts -nonewline $log
        if {[regexp -line {^.*STA-165\d.*$} $log line]} { error "$build_dir/5_route_$corner.spef does not fit the database: $line" }
    }
}

# ================================================================
# Limit violations and buffers
# ================================================================
# Pins named in a report of limit violations at the slow corner
proc violators {check} {
    sta::redirect_string_begin
    report_check_types $check -violators -corner slow -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
        regexp {^(.*)/([^/]+)$} $name -> instance pin
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $instance]]
        if {$inst ne "NULL"} { lappend pins [$inst findITerm $pin] }
    }
    return $pins
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc buffer_loads {net iterms x y {prefix pin_buffer_}} {
    set block [ord::get_db_block]
    set name $prefix[incr ::pin_buffers]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
}

# ================================================================
# Diodes at the SRAMs
# ================================================================
# The SRAM's abstract holds only part of its own wire, so a net across
# its edge can break the antenna rule in the GDS while check_antennas
# passes. Each SRAM input that logic drives, and each gate that an SRAM
# drives, gets a diode of its own beside the pin, which the router joins
# on the pin's metal. An input that a tie cell drives has the tie's
# junction beside it. A diode remembers its pin in the property guards,
# and follows the pin when repair moves the pin to another net.
proc diode_targets {} {
    global diode_master tie_high tie_low
    set ties [list [lindex $tie_high 0] [lindex $tie_low 0]]
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $ties} continue
                dict set targets [$inst getName]/[[$iterm getMTerm] getName] $iterm
            } elseif {$direction eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master getName] eq $diode_master} continue
                    if {[[$load getMTerm] getIoType] ne "INPUT"} continue
                    dict set targets [[$load getInst] getName]/[[$load getMTerm] getName] $load
                }
            }
        }
    }
    return $targets
}

# Diodes by the pin that each guards
proc placed_diodes {} {
    global diode_master
    set diodes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $diode_master} continue
        set property [odb::dbStringProperty_find $inst guards]
        if {$property ne "NULL" && $property ne ""} { dict set diodes [$property getValue] $inst }
    }
    return $diodes
}

# A spot outside the SRAM's halo, facing the pin
proc diode_spot {iterm} {
    global macro_halo
    lassign [pin_point $iterm] x y
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} { return [list $x $y] }
    set box   [$inst getBBox]
    set reach [expr {round(($macro_halo + 2.0) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$y - [$box yMin] < [$box yMax] - $y} { return [list $x [expr {[$box yMin] - $reach}]] }
    return [list $x [expr {[$box yMax] + $reach}]]
}

# Places the missing diodes and moves each diode to its pin's net.
# Returns the nets that gained or lost a diode.
proc place_diodes {{prefix sram_diode_}} {
    global diode_master
    set block   [ord::get_db_block]
    set master  [[ord::get_db] findMaster $diode_master]
    set targets [diode_targets]
    set diodes  [placed_diodes]
    set touched {}
    set moved 0
    set number 0
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}(\\d+)$" [$inst getName] -> last]} { set number [expr {max($number, $last)}] }
    }
    dict for {target diode} $diodes {
        if {![dict exists $targets $target]} continue
        set net   [[dict get $targets $target] getNet]
        set anode [$diode findITerm A]
        if {[$anode getNet] eq $net} continue
        if {[$anode getNet] ne "NULL"} { dict set touched [$anode getNet] 1 }
        $anode disconnect
        $anode connect $net
        dict set touched $net 1
        incr moved
    }
    set added 0
    dict for {target iterm} $targets {
        if {[dict exists $diodes $target]} continue
        set inst [odb::dbInst_create $block $master $prefix[incr number]]
        odb::dbStringProperty_create $inst guards $target
        lassign [diode_spot $iterm] x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [$iterm getNet]
        dict set touched [$iterm getNet] 1
        incr added
    }
    puts "diodes: [dict size $targets] pins guarded, $added added, $moved moved to their pin's net"
    dict keys $touched
}

# Every guarded pin has its diode on its net.
proc check_diodes {} {
    set diodes [placed_diodes]
    set missing {}
    dict for {target iterm} [diode_targets] {
        if {![dict exists $diodes $target] || [[[dict get $diodes $target] findITerm A] getNet] ne [$iterm getNet]} {
            lappend missing $target
        }
    }
    if {[llength $missing]} { error "[llength $missing] pins lack their diode: [lrange $missing 0 9]" }
    puts "diodes: every one of [dict size [diode_targets]] guarded pins has its diode"
}

# After an incremental global route, every signal net with two pins or
# more has a wire or a guide, or the detailed router would leave it open.
proc check_guides {} {
    set unguided {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} { lappend unguided [$net getName] }
    }
    if {[llength $unguided]} { error "[llength $unguided] nets have neither wire nor guide: [lrange $unguided 0 9]" }
}
