# ----------------------------------------------------------------
# netlist.tcl  Netlist reading and logic signatures for ECOs
# ----------------------------------------------------------------

# Every net gets a signature, its value over a set of random patterns
# given to the registers, macro outputs and input ports, and a support,
# the points that its cone reads. Nets that agree in both are taken to
# compute the same function, so a cone of one synthesis can be compared
# with, and found in, another netlist or the routed database, although
# gate and net names differ between them. Random patterns prove nothing:
# the patched database is proved against its synthesis at sign-off.
namespace eval signature {
    variable width 4096
    variable mask  [expr {(1 << $width) - 1}]
    variable points {}
    variable supports {}
    variable functions {}
    variable seed 1
}

# ================================================================
# Cell functions
# ================================================================
# Liberty functions of the combinational cells, as Tcl expressions over
# the input pins. Sequential cells, clock gates and macros have none and
# are boundary points.
proc signature::read_functions {} {
    variable functions
    foreach cell [get_lib_cells */*] {
        set master [get_name $cell]
        if {[dict exists $functions $master]} continue
        set outputs {}
        set sequential 0
        foreach port [get_lib_pins -of_objects $cell] {
            set direction [get_property $port direction]
            if {$direction eq "internal"} { set sequential 1 }
            if {$direction ne "output"} continue
            set text [$port function]
            if {$text eq "" || [regexp {IQ|int_} $text]} { set sequential 1; continue }
            set body [string map {! ~ * & + |} $text]
            regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $body {$v(\1)} body
            lappend outputs [get_name $port] $body
        }
        if {!$sequential && [llength $outputs]} { dict set functions $master $outputs }
    }
}

proc signature::combinational {master} {
    variable functions
    dict exists $functions $master
}

proc signature::evaluate {master output inputs} {
    variable functions
    variable mask
    array set v $inputs
    expr "([dict get $functions $master $output]) & \$mask"
}

# Random value of a boundary point, drawn on first use and shared by
# every netlist of the session. The patterns come in blocks whose bits
# are ones with odds from 1/64 to 63/64, since uniform patterns almost
# never carry through a long adder or meet a wide comparison, and a cone
# that differs only there would pass for unchanged.
proc signature::point {key} {
    variable points
    variable width
    variable seed
    if {![dict exists $points $key]} {
        if {$seed} { expr {srand(20261)}; set seed 0 }
        set block [expr {$width / 8}]
        set value 0
        foreach {operator words} {| 1 | 1 | 2 & 2 | 4 & 4 | 6 & 6} {
            set part [word $block]
            for {set index 1} {$index < $words} {incr index} {
                set part [expr "\$part $operator [word $block]"]
            }
            set value [expr {($value << $block) | $part}]
        }
        dict set points $key $value
    }
    dict get $points $key
}

# Support of a boundary point: one bit of 2048, so that the support of a
# net, the OR over its cone, is a short summary of the points it reads.
# It keeps a function that differs from an old one only in rare cases,
# and reads one more point to do so, from passing for the old one. Only
# a net with no support is a constant: one that is merely all ones or
# all zeros over the patterns is not.
proc signature::support {key} {
    variable supports
    if {![dict exists $supports $key]} {
        point $key
        dict set supports $key [expr {1 << int(rand() * 2048)}]
    }
    dict get $supports $key
}

proc signature::word {bits} {
    set value 0
    for {set bit 0} {$bit < $bits} {incr bit 30} {
        set value [expr {($value << 30) | int(rand() * 1073741824)}]
    }
    expr {$value & ((1 << $bits) - 1)}
}

# A signature far from both constants; only such nets are shared
# between cones, since a nearly constant one says little of its function.
proc signature::distinct {value} {
    variable width
    set value [lindex $value 0]
    set ones [string length [string map {0 ""} [format %llb $value]]]
    set floor [expr {$width / 64}]
    expr {$ones >= $floor && $width - $ones >= $floor}
}

# ================================================================
# Synthesis netlists
# ================================================================
# Reads a flat netlist written by Yosys into a dict: cells (name ->
# master and pin -> net), drivers (net -> cell and pin, or port), loads
# of each net, input and output ports, and aliases from assignments.
proc signature::name {token} {
    set token [string trim $token]
    if {[string index $token 0] eq "\\"} { return [string range $token 1 end] }
    return $token
}

proc signature::tokens {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\{"} {
        set text [string range $text 1 end-1]
    }
    set result {}
    foreach item [regexp -all -inline {\\\S+|[^\s,]+} $text] {
        if {$item eq ","} continue
        lappend result [name $item]
    }
    return $result
}

proc signature::read_netlist {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle

    set cells {}
    set ports {}
    set aliases {}
    set widths {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction range high low port]} {
            set port [name $port]
            if {$range eq ""} {
                dict set ports $port $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} { dict set ports "$port\[$bit\]" $direction }
                dict set widths $port [expr {$high - $low + 1}]
            }
        } elseif {[regexp {^assign\s+(\\\S+\s|\S+)\s*=\s*(.*)$} $statement -> target source]} {
            set target [name $target]
            set sources [tokens $source]
            if {[llength $sources] == 1} {
                dict set aliases $target [lindex $sources 0]
            } else {
                set bit [llength $sources]
                foreach item $sources { dict set aliases "$target\[[incr bit -1]\]" $item }
            }
        } elseif {[regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> master cell body]} {
            if {$master in {module wire}} continue
            set pins {}
            foreach {-> pin value} [regexp -all -inline {\.(\w+)\s*\(((?:\{[^\}]*\})|[^()]*)\)} $body] {
                set nets [tokens $value]
                if {[llength $nets] == 1} {
                    dict set pins $pin [lindex $nets 0]
                } else {
                    set bit [llength $nets]
                    foreach net $nets { dict set pins "$pin\[[incr bit -1]\]" $net }
                }
            }
            dict set cells [name $cell] [list $master $pins]
        }
    }

    # Drivers and loads, with assignments resolved to their source
    set netlist [dict create cells $cells ports $ports aliases $aliases]
    set drivers {}
    set loads {}
    dict for {port direction} $ports {
        if {$direction eq "input"} { dict set drivers $port [list port $port] }
    }
    dict for {cell entry} $cells {
        lassign $entry master pins
        dict for {pin net} $pins {
            set net [resolve $netlist $net]
            if {[output_pin $master $pin]} {
                dict set drivers $net [list $cell $pin]
            } else {
                dict lappend loads $net [list $cell $pin]
            }
        }
    }
    dict set netlist drivers $drivers
    dict set netlist loads $loads
    return $netlist
}

proc signature::resolve {netlist net} {
    set aliases [dict get $netlist aliases]
    for {set depth 0} {$depth < 64 && [dict exists $aliases $net]} {incr depth} {
        set net [dict get $aliases $net]
    }
    return $net
}

# Output pins by master, from Liberty
proc signature::output_pin {master pin} {
    variable outputs
    if {![info exists outputs($master)]} {
        set outputs($master) {}
        set cell [get_lib_cells -quiet */$master]
        if {$cell ne ""} {
            foreach port [get_lib_pins -of_objects $cell] {
                if {[get_property $port direction] eq "output"} { lappend outputs($master) [get_name $port] }
            }
        }
    }
    regsub {\[\d+\]$} $pin {} base
    expr {$base in $outputs($master)}
}

# Register key: the instance name up to the flop type that Yosys appends
proc signature::register_key {cell} {
    lindex [split $cell "\$"] 0
}

proc signature::is_register {master} {
    string match sg13g2_*df* $master
}

proc signature::is_macro {master} {
    expr {![string match sg13g2_* $master]}
}

# Signature and support of a net of a synthesis netlist, kept in the
# memo array.
proc signature::of_net {netlist net memo} {
    upvar 1 $memo known
    set net [resolve $netlist $net]
    if {[info exists known($net)]} { return $known($net) }
    variable mask
    if {$net in {1'h0 1'b0}} { return {0 0} }
    if {$net in {1'h1 1'b1}} { return [list $mask 0] }
    set drivers [dict get $netlist drivers]
    if {![dict exists $drivers $net]} {
        set known($net) {0 0}
        return $known($net)
    }
    lassign [dict get $drivers $net] cell pin
    if {$cell eq "port"} {
        set key "P:$pin"
    } else {
        lassign [dict get $netlist cells $cell] master pins
        if {[is_register $master]} {
            set key "R:[register_key $cell]"
        } elseif {[combinational $master]} {
            set inputs {}
            set support 0
            dict for {input source} $pins {
                if {[output_pin $master $input]} continue
                lassign [of_net $netlist $source known] value part
                lappend inputs $input $value
                set support [expr {$support | $part}]
            }
            return [set known($net) [list [evaluate $master $pin $inputs] $support]]
        } else {
            set key "M:$cell/$pin"
        }
    }
    set value [point $key]
    if {$pin eq "Q_N"} { set value [expr {~$value & $mask}] }
    return [set known($net) [list $value [support $key]]]
}

# Endpoints of a synthesis netlist: register data and reset pins, clock
# gate enables, macro inputs and output ports, each with its net.
proc signature::endpoints {netlist} {
    set result {}
    dict for {cell entry} [dict get $netlist cells] {
        lassign $entry master pins
        if {[is_register $master]} {
            set key [register_key $cell]
            foreach pin {D RESET_B SET_B} {
                if {[dict exists $pins $pin]} { dict set result "R:$key/$pin" [dict get $pins $pin] }
            }
        } elseif {$master eq "sg13g2_slgcp_1"} {
            dict set result "G:$cell/GATE" [dict get $pins GATE]
        } elseif {[is_macro $master]} {
            dict for {pin net} $pins {
                if {[output_pin $master $pin] || [string match *CLK $pin]} continue
                dict set result "M:$cell/$pin" $net
            }
        }
    }
    dict for {port direction} [dict get $netlist ports] {
        if {$direction eq "output" && ![string match scan_out* $port]} { dict set result "P:$port" $port }
    }
    return $result
}

# Register keys of a netlist, with the clock of each: the clock port, or
# the clock gate behind which it sits.
proc signature::registers {netlist} {
    set result {}
    set drivers [dict get $netlist drivers]
    dict for {cell entry} [dict get $netlist cells] {
        lassign $entry master pins
        if {![is_register $master]} continue
        set clock [resolve $netlist [dict get $pins CLK]]
        lassign [dict get $drivers $clock] source pin
        if {$source eq "port"} { set source $pin }
        dict set result [register_key $cell] [list $cell $source]
    }
    return $result
}
