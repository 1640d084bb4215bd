# ----------------------------------------------------------------
# utilization_removed_cells.tcl  Routed database with half its cells gone
# ----------------------------------------------------------------

read_db $::env(UTILIZATION_CASE_SOURCE)
set block [ord::get_db_block]

# Every second standard cell, fillers and macros aside
set removed 0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    if {[incr index] % 2} continue
    odb::dbInst_destroy $inst
    incr removed
}
puts "removed $removed standard cells"

write_db $::env(UTILIZATION_CASE_DATABASE)
