# ----------------------------------------------------------------
# pins.tcl  Port placement from the committed order files
# ----------------------------------------------------------------

source flow/common.tcl
load_checkpoint 2_2_macros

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

proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

set block [ord::get_db_block]
set south [read_order $pin_order_south]
set west  [read_order $pin_order_west]

# ================================================================
# Order files against the netlist
# ================================================================
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set listed [concat $south $west]
foreach name $listed {
    if {$name ni $ports} { error "$name in the pin order is no port" }
}
foreach name $ports {
    set count [llength [lsearch -all -exact $listed $name]]
    if {$count != 1} { error "port $name is listed $count times in the pin order" }
}

# ================================================================
# South edge
# ================================================================
# The order is laid out so that clk falls on the centre of the edge,
# where the clock tree has its root.
set centre_x [expr {([lindex $die_area 0] + [lindex $die_area 2]) / 2.0}]
set clock_index [lsearch -exact $south clk]
for {set index 0} {$index < [llength $south]} {incr index} {
    set name [lindex $south $index]
    set x [snap [expr {$centre_x + ($index - $clock_index) * $south_pin_pitch}] $track_pitch_x]
    place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
}

# ================================================================
# West edge
# ================================================================
for {set index 0} {$index < [llength $west]} {incr index} {
    set name [lindex $west $index]
    set y [snap [expr {$west_pin_start + $index * $west_pin_pitch}] $track_pitch_y]
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
}

write_db $build_dir/2_3_pins.odb
