# ----------------------------------------------------------------
# eco_leaves_root_clock.tcl  A new flop clocked from its clock port
# ----------------------------------------------------------------
# Sourced by check_eco_leaves.tcl after the revision and its parasitics
# are loaded: the first new flop of the summary leaves its clock leaf
# and joins the net of the port clk (both ECOs put their flops on clk),
# ahead of the whole tree, so that it arrives before the start's
# register window.

set block [ord::get_db_block]
set flop  [lindex [dict keys $new_flops] 0]
set leaf  [dict get $new_flops $flop]
set inst  [$block findInst $flop]
if {$inst eq "NULL"} { error "case: no new flop $flop" }
set moved 0
foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq $leaf} {
        set port [$block findBTerm clk]
        $iterm disconnect
        $iterm connect [$port getNet]
        incr moved
    }
}
if {$moved != 1} { error "case: $flop has $moved pins on $leaf" }
puts "case: $flop moved from $leaf to the net of [$port getName]"
