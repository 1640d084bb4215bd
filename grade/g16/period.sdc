# ----------------------------------------------------------------
# period.sdc  Core period of the speed grade g16, read ahead of func.sdc
# ----------------------------------------------------------------

# clk at 16 times the 512/63 MHz sample rate: 130.032 MHz. The scan
# ports' budget is 25% of the period, as for release 1.0.1.
set ::clk_period  7.690
set ::scan_budget 1.923
