# ----------------------------------------------------------------
# check_reserves.tcl  Slack reserves of the decision loop and formatter
# ----------------------------------------------------------------

source flow/settings.tcl
set database $::env(ROUTED)

# Reserves in ns; an ECO that spends a reserve judges it at zero
set reserves [dict create \
    loop_cycle_a [expr {[info exists ::env(LOOP_RESERVE)]     ? $::env(LOOP_RESERVE)     : 0.5}] \
    loop_cycle_b [expr {[info exists ::env(LOOP_RESERVE)]     ? $::env(LOOP_RESERVE)     : 0.5}] \
    fifo_write   [expr {[info exists ::env(ROUNDING_RESERVE)] ? $::env(ROUNDING_RESERVE) : 2.0}]]

# Register groups
set endpoints [dict create \
    loop_cycle_a {*result_u*} \
    loop_cycle_b {u_slicer.decision_re* u_slicer.decision_im* u_slicer.copy_level*} \
    fifo_write   {u_output_formatter.entries* u_output_formatter.symbol_re*}]

# A case or a speed grade may change reserves and register groups.
if {[info exists ::env(RESERVE_SETTINGS)]} { source $::env(RESERVE_SETTINGS) }

# ================================================================
# Loading
# ================================================================
foreach library $corner_libs(slow) {
    read_liberty $library
}
read_db $database
source $platform_dir/setRC.tcl

set directory [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/signoff-$design_name/parasitics"}]
set spef [lindex [glob -nocomplain $directory/slow_*.spef] 0]
if {$spef eq ""} { error "no slow-corner SPEF in $directory" }
if {[file mtime $spef] < [file mtime $database]} { error "$spef is older than $database" }
sta::redirect_string_begin
set failed [catch { read_spef $spef } message]
set log [sta::redirect_string_end]
if {$failed} { error "read_spef $spef: $message" }
if {[regexp -nocase -line {^\s*\[?warning.*$} $log line]} { error "$spef does not fit $database: $line" }

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ================================================================
# Slack at each group
# ================================================================
set failures 0
dict for {group patterns} $endpoints {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
        }
    }
    if {[llength $pins] == 0} { error "no register matches $patterns" }

    set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
    if {$path eq ""} { error "$group: no timed path to [llength $pins] registers" }
    set slack   [get_property $path slack]
    set reserve [dict get $reserves $group]
    set start   [get_full_name [get_property $path startpoint]]
    set end     [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack >= $reserve ? "met" : "MISSED"}]
    if {$verdict ne "met"} { incr failures }
    puts [format "%-13s %4d registers  slack %6.3f ns  reserve %4.2f ns  %s  %s -> %s" \
        $group [llength $pins] $slack $reserve $verdict $start $end]
}

if {$failures} {
    puts "FAIL reserves: $failures of [dict size $endpoints] groups below their reserve at slow"
    exit 1
}
puts "PASS reserves: every group keeps its reserve at slow ($spef)"
