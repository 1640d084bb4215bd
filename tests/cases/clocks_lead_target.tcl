# ----------------------------------------------------------------
# clocks_lead_target.tcl  Settings with an SRAM clock lead of 1.5 ns
# ----------------------------------------------------------------

set sram_clock_lead 1.5
