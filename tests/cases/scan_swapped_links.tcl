# ----------------------------------------------------------------
# scan_swapped_links.tcl  Netlist with two links of chain 3 swapped
# ----------------------------------------------------------------

read_db $::env(SCAN_CASE_DATABASE)
set block [ord::get_db_block]

proc pass_through {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

# The scan flop fed by a net, through buffers and delay cells
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
            if {[pass_through $inst]} { lappend nets [[$inst findITerm X] getNet] }
        }
    }
    return ""
}

# Chain 3 in shift order
set flops {}
set net [[$block findBTerm "scan_in\[3\]"] getNet]
while {[set flop [next_flop $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
}
if {[llength $flops] < 300} { error "chain 3 holds [llength $flops] flops, too few for the case" }

# Flops 100 and 300 take each other's scan input. The first closes a
# loop of 200 flops and the chain becomes 200 flops shorter.
set first  [[lindex $flops 100] findITerm SCD]
set second [[lindex $flops 300] findITerm SCD]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "chain 3 of [llength $flops] flops: [[lindex $flops 100] getName] and [[lindex $flops 300] getName] swapped"

write_verilog $::env(SCAN_CASE_NETLIST)
