# ----------------------------------------------------------------
# func.sdc  Functional mode constraints of ici_canceller
# ----------------------------------------------------------------

# ================================================================
# Clocks
# ================================================================
# The core period and the scan ports' budget, 25% of it. A speed grade
# sets both before this file is read (grade/g16/period.sdc); the values
# below are release 1.0.1's.
if {![info exists ::clk_period]} {
    set ::clk_period  8.203
    set ::scan_budget 2.051
}
create_clock -name clk  -period $::clk_period [get_ports clk]
create_clock -name hclk -period 16.666 [get_ports hclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.40 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# ================================================================
# Test controls
# ================================================================
# Scan mode is off in operation. scan_en stays free, so that its tree
# to every scan flop and clock gate is timed in this mode.
set_case_analysis 0 [get_ports scan_mode]

# ================================================================
# Drivers, loads and derates
# ================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.050 [get_ports bin_ready]
set_load 0.020 [get_ports {sym_data[*] sym_valid}]
set_load 0.030 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[*]}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ================================================================
# Core clock interfaces
# ================================================================
set clk_outside [at_mean_arrival clk]

# Bin input
set_input_delay  {*}$clk_outside -max 4.1   [get_ports {bin_data[*] bin_valid}]
set_input_delay  {*}$clk_outside -min 0.0   [get_ports {bin_data[*] bin_valid}]
set_output_delay {*}$clk_outside -max 4.1   [get_ports bin_ready]
set_output_delay {*}$clk_outside -min 0.0   [get_ports bin_ready]

# Soft-symbol output
set_input_delay  {*}$clk_outside -max 3.3   [get_ports sym_ready]
set_input_delay  {*}$clk_outside -min 0.0   [get_ports sym_ready]
set_output_delay {*}$clk_outside -max 3.3   [get_ports {sym_data[*] sym_valid}]
set_output_delay {*}$clk_outside -min 0.0   [get_ports {sym_data[*] sym_valid}]

# Scan chains 0 to 6 and test controls. scan_en reaches the hclk flops
# under the bound between the clocks below.
set_input_delay  {*}$clk_outside -max $::scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set_input_delay  {*}$clk_outside -min 0.0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
set_output_delay {*}$clk_outside -max $::scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0.0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ================================================================
# Fabric clock interfaces
# ================================================================
set hclk_outside [at_mean_arrival hclk]

# AHB-Lite slave and interrupt
set_input_delay  {*}$hclk_outside -max 8.3   [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$hclk_outside -min 0.0   [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$hclk_outside -max 7.5   [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$hclk_outside -min 0.0   [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]

# Scan chain 7
set_input_delay  {*}$hclk_outside -max 4.167 [get_ports scan_in[7]]
set_input_delay  {*}$hclk_outside -min 0.0   [get_ports scan_in[7]]
set_output_delay {*}$hclk_outside -max 4.167 [get_ports scan_out[7]]
set_output_delay {*}$hclk_outside -min 0.0   [get_ports scan_out[7]]

# ================================================================
# Asynchronous reset
# ================================================================
# rst_n is asynchronous. It clears the reset synchronizers and enters
# the fabric side's level synchronizer. The zero input delay only gives
# OpenSTA a start for the bound, and one core period bounds every path.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $::clk_period -from [get_ports rst_n]
# The synchronizers absorb the release, so the input has no hold check.
set_false_path -hold -from [get_ports rst_n]

# ================================================================
# Crossings between clk and hclk
# ================================================================
# The clocks are asynchronous. Each crossing enters a two-stage
# synchronizer or is held stable under a synchronized request or
# acknowledge, so one core period bounds it.
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
# Bounded as above.
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Synchronizers absorb a hold miss between asynchronous clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
