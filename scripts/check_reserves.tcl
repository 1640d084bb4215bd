# ----------------------------------------------------------------
# check_reserves.tcl  Slack reserves of the decision loop and formatter
# ----------------------------------------------------------------

source flow/settings.tcl
set database $::env(ROUTED)

# Reserves in ns; an ECO that spends a reserve judges it at zero
set reserves [dict create \
    loop_cycle_a [expr {[info exists ::env(LOOP_RESERVE)]     ? $::env(LOOP_RESERVE)     : $loop_reserve}] \
    loop_cycle_b [expr {[info exists ::env(LOOP_RESERVE)]     ? $::env(LOOP_RESERVE)     : $loop_reserve}] \
    fifo_write   [expr {[info exists ::env(ROUNDING_RESERVE)] ? $::env(ROUNDING_RESERVE) : 2.0}]]

# Register groups
set endpoints [dict create \
    loop_cycle_a $loop_cycle_a_registers \
    loop_cycle_b $loop_cycle_b_registers \
    fifo_write   {u_output_formatter.entries* u_output_formatter.symbol_re*}]

# A case may change reserves and register groups.
if {[info exists ::env(RESERVE_SETTINGS)]} { source $::env(RESERVE_SETTINGS) }

# ================================================================
# Listed figure
# ================================================================
# With LISTED set, the loop is judged against the figure of the row of
# signoff/pending that lists its missed reserve ("loop keeps N ns"), so
# that a listed miss can't grow. No row lists this floor itself, since
# a listed floor would hide the loss that it is there to show.
set listed ""
if {[info exists ::env(LISTED)]} {
    set key     check-reserves-$::env(REVISION)
    set pending [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
    set handle  [open $pending]
    set lines   [split [read $handle] "\n"]
    close $handle
    if {[llength [lsearch -all -regexp $lines "^check-reserves-listed-$::env(REVISION)\\s"]]} {
        error "$pending lists check-reserves-listed-$::env(REVISION), which no row may list"
    }
    set rows [lsearch -all -inline -regexp $lines "^$key\\s"]
    if {[llength $rows] > 1} { error "$pending has [llength $rows] rows for $key" }
    if {![llength $rows]} {
        puts "PASS reserves-listed: $pending lists no missed reserve under $key, so check-reserves judges the loop alone"
        exit 0
    }
    if {![regexp {loop keeps ([0-9]+\.[0-9]+) ns} [lindex $rows 0] -> listed]} {
        error "the row $key of $pending gives no figure as 'loop keeps N ns'"
    }
    set reserves [dict create loop_cycle_a $listed loop_cycle_b $listed]
    puts "listed figure of $key: loop keeps $listed ns"
}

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
dict for {group reserve} $reserves {
    set patterns [dict get $endpoints $group]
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
    set start   [get_full_name [get_property $path startpoint]]
    set end     [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack >= $reserve ? "met" : "MISSED"}]
    if {$verdict ne "met"} { incr failures }
    puts [format "%-13s %4d registers  slack %6.3f ns  %s %5.3f ns  %s  %s -> %s" \
        $group [llength $pins] $slack [expr {$listed eq "" ? "reserve" : "listed "}] $reserve $verdict $start $end]
}

if {$listed ne ""} {
    if {$failures} {
        puts "FAIL reserves-listed: $failures of 2 loop cycles below the $listed ns that signoff/pending lists, at slow"
        exit 1
    }
    puts "PASS reserves-listed: both loop cycles keep the $listed ns that signoff/pending lists, at slow ($spef)"
    exit 0
}
if {$failures} {
    puts "FAIL reserves: $failures of [dict size $reserves] groups below their reserve at slow"
    exit 1
}
puts "PASS reserves: every group keeps its reserve at slow ($spef)"
