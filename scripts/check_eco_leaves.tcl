# ----------------------------------------------------------------
# check_eco_leaves.tcl  Latency and skew at the clock leaves that an
#                       ECO gave new flops, at one corner
# ----------------------------------------------------------------
# Run once on the ECO's start database (WINDOW_OUT set), which writes
# each clock's register window and each gained leaf's latency, and
# once on the revision (WINDOW_IN set), which judges it: every register
# on a leaf that gained flops, old or new, must arrive within the start
# revision's register window of its clock, so that the ECO widens no
# skew. The leaves come from the ECO's summary ("new flop ... leaf ...").

source flow/settings.tcl
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database  $::env(ROUTED)
set summary   $::env(ECO_SUMMARY)
if {$corner ni $corner_names} { error "corner '$corner' is none of $corner_names" }
set judging [info exists ::env(WINDOW_IN)]
if {!$judging && ![info exists ::env(WINDOW_OUT)]} { error "neither WINDOW_IN nor WINDOW_OUT is set" }

# ================================================================
# Leaves that gained flops
# ================================================================
set file [open $summary]
set new_flops {}
set leaf_names {}
foreach line [split [read $file] \n] {
    if {![string match "new flop *" $line]} continue
    if {![regexp {^new flop (\S+) +leaf (\S+) } $line -> flop leaf]} { error "unparsed line in $summary: $line" }
    dict set new_flops $flop $leaf
    if {$leaf ni $leaf_names} { lappend leaf_names $leaf }
}
close $file
if {![llength $leaf_names]} { error "$summary names no new flop" }

# ================================================================
# Loading
# ================================================================
# One corner for each session, so that every figure is that corner's.
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $database
source $platform_dir/setRC.tcl

# Nominal delays, as in check_clocks.tcl
create_clock -name clk  -period 8.203  [get_ports clk]
create_clock -name hclk -period 16.666 [get_ports hclk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk hclk}]
set_propagated_clock [all_clocks]

# Sign-off's SPEF of this corner; the check needs it, since the leaves'
# loads are what it judges.
set directory $::env(PARASITICS)
set spef [lindex [glob -nocomplain $directory/${corner}_*.spef] 0]
if {$spef eq ""} { error "no ${corner}_*.spef in $directory" }
if {[file mtime $spef] < [file mtime $database]} { error "$spef is older than $database" }
sta::redirect_string_begin
set failed [catch { read_spef $spef } message]
set log [sta::redirect_string_end]
if {$failed} { error "read_spef $spef: $message" }
set warnings [regexp -all -inline -nocase -line {^\s*\[?warning.*$} $log]
if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] "\n"]
    error "$spef does not fit $database: [llength $warnings] warnings"
}

# A bad case changes the netlist here, after the parasitics are read.
if {[info exists ::env(LEAVES_CASE)]} { source $::env(LEAVES_CASE) }

sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

# ================================================================
# Arrivals
# ================================================================
proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} { return "" }
    expr {($late + $early) / 2.0}
}
proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]} }

# Register clock pins by clock, SRAMs left out as in check_clocks.tcl
set pin_clock {}
set window {}
foreach clock {clk hclk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} continue
        set time [arrival $pin]
        if {$time eq ""} { error "no arrival at [get_full_name $pin]" }
        dict set pin_clock [get_full_name $pin] [list $clock $time]
        lappend times $time
    }
    if {![llength $times]} { error "$clock reaches no register" }
    dict set window $clock [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Each leaf: its registers, old and new, and their arrivals
set block [ord::get_db_block]
set rows {}
foreach leaf $leaf_names {
    set net [$block findNet $leaf]
    if {$net eq "NULL"} { error "leaf net $leaf is not in $database" }
    set old {}
    set new {}
    set clocks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [[$iterm getInst] getName]
        set name $inst/[[$iterm getMTerm] getName]
        set key [get_full_name [sta::find_pin $name]]
        if {![dict exists $pin_clock $key]} { error "leaf $leaf drives $name, which is no register clock pin" }
        lassign [dict get $pin_clock $key] clock time
        if {$clock ni $clocks} { lappend clocks $clock }
        if {[dict exists $new_flops $inst]} {
            if {[dict get $new_flops $inst] ne $leaf} { error "$inst is on $leaf, the ECO put it on [dict get $new_flops $inst]" }
            lappend new $time
        } else {
            lappend old $time
        }
    }
    if {[llength $clocks] != 1} { error "leaf $leaf carries clocks {$clocks}" }
    lappend rows [list $leaf [lindex $clocks 0] $old $new]
}
# ================================================================
# Start revision: window and leaves written out
# ================================================================
if {!$judging} {
    set out [open $::env(WINDOW_OUT) w]
    dict for {clock range} $window { puts $out [list window $clock {*}$range] }
    foreach row $rows {
        lassign $row leaf clock old new
        if {[llength $new]} { error "start database already has new flops on $leaf" }
        puts $out [list leaf $leaf [llength $old] [mean $old]]
    }
    close $out
    puts ""
    puts "Start revision at the $corner corner, nominal delays, $spef"
    dict for {clock range} $window { puts [format "%-6s register window %.3f to %.3f ns" $clock {*}$range] }
    puts "PASS eco-leaves start at $corner: [llength $rows] leaves written to $::env(WINDOW_OUT)"
    exit 0
}

# ================================================================
# Revision: judged against the start's window
# ================================================================
set file [open $::env(WINDOW_IN)]
set start_window {}
set start_leaf {}
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    switch -- [lindex $line 0] {
        window  { dict set start_window [lindex $line 1] [lrange $line 2 3] }
        leaf    { dict set start_leaf [lindex $line 1] [lrange $line 2 3] }
        default { error "unparsed line in $::env(WINDOW_IN): $line" }
    }
}
close $file

puts ""
puts "Leaves that gained flops at the $corner corner, nominal delays, $spef"
dict for {clock range} $start_window {
    puts [format "%-6s register window %.3f to %.3f ns at the start, %.3f to %.3f ns now" $clock {*}$range {*}[dict get $window $clock]]
}
puts ""
puts [format "%-24s %-5s %4s %4s %8s %8s %8s %8s %8s %8s  %s" leaf clock old new "old min" "old max" "new min" "new max" spread "mean chg" result]
set faults 0
set flops 0
foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row leaf clock old new
    if {![dict exists $start_leaf $leaf]} { error "$leaf is not in $::env(WINDOW_IN)" }
    incr flops [llength $new]
    lassign [dict get $start_window $clock] low high
    set all [concat $old $new]
    set result PASS
    if {![llength $new]} {
        set result "FAIL, none of its new flops"
        incr faults
    } elseif {[tcl::mathfunc::min {*}$all] < $low || [tcl::mathfunc::max {*}$all] > $high} {
        set result "FAIL, outside the window"
        incr faults
    }
    set change [expr {[llength $old] ? [mean $old] - [lindex [dict get $start_leaf $leaf] 1] : 0.0}]
    set span [expr {[llength $all] ? [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] : 0.0}]
    puts [format "%-24s %-5s %4d %4d %8s %8s %8s %8s %8.3f %8.3f  %s" $leaf $clock [llength $old] [llength $new] \
              {*}[lmap values [list $old $old $new $new] fn {min max min max} {
                  if {[llength $values]} { format %.3f [tcl::mathfunc::$fn {*}$values] } else { string cat - }
              }] $span $change $result]
}
puts ""

# New flops that are not on the leaf that the summary gives
dict for {flop leaf} $new_flops {
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} { error "new flop $flop is not in $database" }
    set found {}
    foreach iterm [$inst getITerms] {
        set key [get_full_name [sta::find_pin $flop/[[$iterm getMTerm] getName]]]
        if {[dict exists $pin_clock $key]} { lappend found $iterm $key }
    }
    if {[llength $found] != 2} { error "new flop $flop has [expr {[llength $found] / 2}] register clock pins in $database" }
    lassign $found iterm key
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$net_name eq $leaf} continue
    lassign [dict get $pin_clock $key] clock time
    puts [format "%-40s on %s, not on %s, arrival %.3f ns  FAIL" $flop $net_name $leaf $time]
    incr faults
}
puts ""

set text [format "%d leaves with %d of the %d new flops" [llength $rows] $flops [dict size $new_flops]]
if {$faults} {
    puts "FAIL eco-leaves at $corner: $faults faults among $text"
    exit 1
}
puts "PASS eco-leaves at $corner: $text, every register on them within the start's register window"
