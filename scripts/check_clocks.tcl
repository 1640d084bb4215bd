# ----------------------------------------------------------------
# check_clocks.tcl  Clock latencies and SRAM clock lead at one corner
# ----------------------------------------------------------------

source flow/settings.tcl
if {[info exists ::env(CLOCK_SETTINGS)]} { source $::env(CLOCK_SETTINGS) }
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database  $::env(ROUTED)
set window    [expr {[info exists ::env(CLOCK_WINDOW)] ? $::env(CLOCK_WINDOW) : ""}]
if {$corner ni $corner_names} { error "corner '$corner' is none of $corner_names" }
if {$window ne "" && !([string is double -strict $window] && $window > 0)} { error "CLOCK_WINDOW '$window' is no positive time in ns" }

# ================================================================
# Loading
# ================================================================
# One corner for each session, so that every figure is that corner's.
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $database
source $platform_dir/setRC.tcl

# Nominal delays: the clocks and their port drivers as the functional
# constraints give them, without the derates.
create_clock -name clk  -period 8.203  [get_ports clk]
create_clock -name hclk -period 16.666 [get_ports hclk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk hclk}]
set_propagated_clock [all_clocks]

# ================================================================
# Parasitics
# ================================================================
# Sign-off's SPEF of this corner when it is newer than the database,
# else an estimate on the global routes.
set directory [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/signoff-$design_name/parasitics"}]
set spef [lindex [glob -nocomplain $directory/${corner}_*.spef] 0]
if {$spef ne "" && [file mtime $spef] >= [file mtime $database]} {
    sta::redirect_string_begin
    set failed [catch { read_spef $spef } message]
    set log [sta::redirect_string_end]
    if {$failed} { error "read_spef $spef: $message" }
    set warnings [regexp -all -inline -nocase -line {^\s*\[?warning.*$} $log]
    if {[llength $warnings]} {
        puts [join [lrange $warnings 0 9] "\n"]
        error "$spef does not fit $database: [llength $warnings] warnings"
    }
    set parasitics "SPEF $spef"
} else {
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
}

sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

# ================================================================
# Arrivals
# ================================================================
# Rising arrival at a pin, midway between early and late; empty where
# no clock arrives.
proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} { return "" }
    expr {($late + $early) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]} }

# Earliest arrival at the cells that the clock port drives
proc root_arrival {clock} {
    set times {}
    foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set time [arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { error "$clock reaches none of the cells on its port" }
    tcl::mathfunc::min {*}$times
}

set figures {}
foreach clock {clk hclk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} continue
        set time [arrival $pin]
        if {$time eq ""} { error "no arrival at [get_full_name $pin]" }
        lappend times $time
    }
    if {![llength $times]} { error "$clock reaches no register" }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set average [mean $times]
    dict set figures $clock [list [llength $times] $low $average $high [expr {$high - $low}] \
                                 [expr {$average - [root_arrival $clock]}]]
}

set srams {}
foreach cell [get_cells -filter "ref_name == $sram_master" *] {
    set name [get_full_name $cell]
    set time [arrival [sta::find_pin $name/A_CLK]]
    lappend srams [list $name $time]
}
if {![llength $srams]} { error "$database holds no $sram_master" }

# ================================================================
# Tables
# ================================================================
puts ""
puts "Clock tree at the $corner corner, nominal delays, parasitics from $parasitics"
puts ""
puts [format "%-6s %6s %8s %8s %8s %8s %10s" clock sinks min mean max spread insertion]
dict for {clock row} $figures {
    puts [format "%-6s %6d %8.3f %8.3f %8.3f %8.3f %10.3f" $clock {*}$row]
}
puts "Latency counts from the clock edge at the port, insertion from the cells that the port drives."

set register_mean [lindex [dict get $figures clk] 2]
set tolerance 0.2
set low  [expr {$sram_clock_lead - $tolerance}]
set high [expr {$sram_clock_lead + $tolerance}]
set judged [expr {$corner eq "slow"}]
set faults 0
set leads {}
puts ""
puts [format "%-50s %8s %8s  %s" "SRAM clock pin" arrival lead [expr {$judged ? [format "%.2f to %.2f ns" $low $high] : ""}]]
foreach item [lsort -dictionary -index 0 $srams] {
    lassign $item name time
    if {$time eq ""} {
        incr faults
        puts [format "%-50s %8s %8s  %s" $name/A_CLK none none FAIL]
        continue
    }
    set lead [expr {$register_mean - $time}]
    lappend leads $lead
    set result ""
    if {$judged} {
        set result [expr {$lead < $low || $lead > $high ? "FAIL" : "PASS"}]
        if {$result eq "FAIL"} { incr faults }
    }
    puts [format "%-50s %8.3f %8.3f  %s" $name/A_CLK $time $lead $result]
}
puts ""

# Register spread
# With CLOCK_WINDOW, each clock's register spread at the slow corner is
# judged against that window in ns.
set spread_faults 0
if {$window ne ""} {
    dict for {clock row} $figures {
        set spread [lindex $row 4]
        set result ""
        if {$judged} {
            set result [expr {$spread > $window ? "FAIL" : "PASS"}]
            if {$result eq "FAIL"} { incr spread_faults }
        }
        puts [format "register spread %-6s %8.3f ns, insertion %.3f ns, window %.3f ns  %s" $clock $spread [lindex $row 5] $window $result]
    }
    puts ""
}

# ================================================================
# Verdict
# ================================================================
set summary [format "%d SRAM clock leads %s ns on the clk register mean %.3f ns" [llength $srams] \
                 [expr {[llength $leads] ? [format "%.3f to %.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] : "none"}] \
                 $register_mean]
if {$window ne "" && $judged} {
    append summary [format ", %d of %d register spreads over %.3f ns" $spread_faults [dict size $figures] $window]
}
if {!$judged} {
    puts "PASS clocks at $corner: figures only, $summary"
} elseif {$faults || $spread_faults} {
    puts [format "FAIL clocks at %s: %d of %s, target %.2f to %.2f ns" $corner $faults $summary $low $high]
    exit 1
} else {
    puts [format "PASS clocks at %s: %s, target %.2f to %.2f ns" $corner $summary $low $high]
}
